set mode func
set clock_period 833
set scan_enable 0
source constraints/mbf_tile.sdc
