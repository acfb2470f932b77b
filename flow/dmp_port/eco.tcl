# ECO settings of the partition

# Flat timing reads hold inside a partition a few ps worse than the partition
# alone, and sign-off read the payload's hold in shift mode at FF 6 ps worse
# than the flow's own report (-2.7 ps with 6 in hand), so the partition keeps
# that much in hand.
set hold_margin 12

# setup slack kept for the routes to come (ps)
set setup_margin 5
