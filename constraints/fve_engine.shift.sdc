set sdc_mode shift
source constraints/fve_engine.sdc
