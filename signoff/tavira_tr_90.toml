# Tavira-TR sign-off configuration, 90 MHz speed grade

include = ["signoff/tavira_tr_90.limits.toml", "signoff/tavira_tr_design.toml", "signoff/tavira_tr_layout.toml"]

# functional mode at the grade's core period
[[mode]]
name = "func"
sdc = "constraints/func.sdc"
vars = { CORE_PERIOD = "11.111" }

# scan shift, with the reset and crossing paths bound to the grade's core period
[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"
vars = { CORE_PERIOD = "11.111" }

# power on the bench's workload with its core clock at the grade's period
[power]
workload = "test=workload +period_ns=11.111"
