set mode func
set clock_period 941
set scan_enable 0
source constraints/mbf_tile.sdc
