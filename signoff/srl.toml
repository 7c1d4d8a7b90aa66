include = "signoff/srl.limits.toml"
design = "design.json"
