include = "signoff/lullaby_pe_base.toml"

# Whole workload run: 15% below release 1.1's 15.16 mW (run v1.1-1)
[[goal]]
figure = "power_mw"
max = 12.9
