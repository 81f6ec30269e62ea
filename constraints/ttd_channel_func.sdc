set ::sdc_mode func
source constraints/ttd_channel.sdc
