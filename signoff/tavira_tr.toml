# Tavira-TR sign-off configuration, 80 MHz speed grade

include = ["signoff/tavira_tr.limits.toml", "signoff/tavira_tr_design.toml", "signoff/tavira_tr_layout.toml"]

# functional mode at the grade's core period
[[mode]]
name = "func"
sdc = "constraints/func.sdc"
vars = { CORE_PERIOD = "12.5" }

# scan shift, with the reset and crossing paths bound to the grade's core period
[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"
vars = { CORE_PERIOD = "12.5" }

# power on the bench's workload, whose core clock runs at the bench's default
# of 12.5 ns
[power]
workload = "test=workload"
