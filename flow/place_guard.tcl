# Supply check once every cell sits on a row

# The flow stops here when a cell or memory pin is not joined to its grid.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
