# Per port of the burst run: fill before the burst, figure and content at its peak
import re
import statistics
import sys

for path in sys.argv[1:]:
    rows = {}
    for line in open(path):
        f = line.split()
        if f[0] != 'core':
            continue
        rows[int(f[1])] = dict(bytes=int(f[3]), wr=int(f[5]), rd=int(f[7]), content=int(f[9]),
                               fill=int(f[11]), ahead=int(f[13]), full=f[15], residue=int(f[17]))
    cycles = sorted(rows)
    start = None
    for c in cycles:
        if all(rows.get(c + k, {'bytes': 0})['bytes'] >= 64 for k in range(95)):
            start = c
            break
    before = [c for c in cycles if start - 150 <= c < start]
    after = [c for c in cycles if start <= c <= start + 140]
    peak_ahead = max(rows[c]['ahead'] for c in after)
    peak_content = max(rows[c]['content'] for c in after)
    committed = max((rows[c + 4]['wr'] - rows[c]['rd']) % 128 for c in after)
    full = [c for c in after if rows[c]['full'] == '1']
    port = re.search(r'p(\d)_content', path).group(1)
    print(f"port {port}: burst from core {start}; before it content {statistics.mean(rows[c]['content'] for c in before):.1f} "
          f"wr_fill {statistics.mean(rows[c]['fill'] for c in before):.1f} (lowest {min(rows[c]['fill'] for c in before)}) "
          f"figure {statistics.mean(rows[c]['ahead'] for c in before):.1f}; peak figure {peak_ahead}, committed {committed}, "
          f"content {peak_content}; full at {full if full else 'none'}")
