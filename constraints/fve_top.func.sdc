set sdc_mode func
source constraints/fve_top.sdc
