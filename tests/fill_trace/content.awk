# Buffer content (write pointer less read pointer) from a relock trace, one line per core
# cycle. A trace line shows each register as it was before its edge, so the read pointer that
# holds at a core edge is the one that the next tx line prints.
function field(name,   i) {
  for (i = 1; i < NF; i++)
    if ($i == name)
      return $(i + 1)
  return ""
}

function flush_core(rd, rf, seen, stored, pipe, gap, ins,   k, content) {
  for (k = 0; k < pending; k++) {
    content = (core_wr[k] - rd + 128) % 128
    if (core_cycle[k] >= from && core_cycle[k] <= to) {
      printf "core %d bytes %3d wr_ptr %3d rd_ptr %3d content %2d wr_fill %2d ahead %2d full %s res %s | rd_fill %2d seen %2d stored %s pipe %s gap %s ins %s | low %s credit %s\n",
             core_cycle[k], core_bytes[k], core_wr[k], rd, content, core_fill[k], core_ahead[k], core_full[k], core_res[k],
             rf, seen, stored, pipe, gap, ins, core_low[k], core_credit[k]
      if (content > peak) { peak = content; peak_at = core_cycle[k] }
    }
  }
  pending = 0
}

/^CORE/ {
  core_cycle[pending]  = $2
  core_bytes[pending]  = field("bytes")
  core_wr[pending]     = field("wr_ptr")
  core_fill[pending]   = field("wr_fill")
  core_ahead[pending]  = field("ahead")
  core_full[pending]   = field("full")
  core_res[pending]    = field("res")
  core_low[pending]    = field("low")
  core_credit[pending] = $(NF - 4)
  pending++
}

/^TX/ {
  flush_core(field("rd_ptr"), field("rd_fill"), field("seen"), field("stored"), field("pipe"), field("gap"), field("ins"))
}

END { printf "peak content %d at core %d\n", peak, peak_at }
