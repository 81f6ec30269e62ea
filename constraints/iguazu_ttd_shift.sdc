set ::sdc_mode shift
source constraints/iguazu_ttd.sdc
