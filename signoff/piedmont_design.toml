# Piedmont-RFPWM sign-off settings of releases 1.0 to 1.2

include = "signoff/piedmont_settings.toml"
design = "design.json"
