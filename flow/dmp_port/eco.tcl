# ECO settings of the partition

# Flat timing reads hold inside a partition a few ps worse than the partition
# alone, so the partition keeps that much in hand.
set hold_margin 6
set hold_buffer_area_limit 0.07

# setup slack kept for the routes to come (ps)
set setup_margin 5
