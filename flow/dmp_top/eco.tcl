# ECO settings of the top

set hold_margin 0
set hold_buffer_area_limit 0.07
