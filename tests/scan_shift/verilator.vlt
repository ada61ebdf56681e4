`verilator_config
// Keep one copy of each partition, so that the top compiles in reasonable time
no_inline -module "ipt_port"
no_inline -module "ipt_rtab"
lint_off
