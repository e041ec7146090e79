# Hand-off constraints of gavarnie_ec, one file per mode, as the timer reads them

read_db $::env(RESULTS)/6_final.odb
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set ::clock_tree_built 1
read_sdc constraints/gavarnie_ec$::env(MODE_SUFFIX).sdc
write_sdc -no_timestamp $::env(VIEWS)/gavarnie_ec_$::env(MODE).sdc
