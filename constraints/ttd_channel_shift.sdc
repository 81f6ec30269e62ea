set ::sdc_mode shift
source constraints/ttd_channel.sdc
