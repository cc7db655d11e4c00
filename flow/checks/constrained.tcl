# Endpoint coverage of a constraint file on a placed level

source flow/common/setup.tcl
source flow/common/report.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
require_constrained
puts "every endpoint is constrained"
