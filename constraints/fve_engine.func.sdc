set sdc_mode func
source constraints/fve_engine.sdc
