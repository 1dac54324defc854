# Piedmont-RFPWM sign-off settings

include = "signoff/piedmont_settings.toml"
design = "design.json"
