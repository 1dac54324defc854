# Piedmont-RFPWM sign-off settings

include = "signoff/piedmont_settings.toml"
design = "design.json"

# Functional mode and scan shift, each from its own constraints
[[mode]]
name = "func"
sdc = ["constraints/piedmont_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/piedmont_shift.sdc"]
