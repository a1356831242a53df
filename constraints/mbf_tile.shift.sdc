set mode shift
set clock_period 10000
set scan_enable 1
source constraints/mbf_tile.sdc
