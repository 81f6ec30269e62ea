set ::sdc_mode func
source constraints/iguazu_ttd.sdc
