# Tight flat timing case

# Read the tile constraints and take 400 ps of the core cycle as setup uncertainty
source flow/sdc/bonefish_ipt.sdc
set_clock_uncertainty -setup 400 [get_clocks clk]
