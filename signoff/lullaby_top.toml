include = "signoff/lullaby_top_base.toml"

# Whole workload run, in all: 15% below release 1.1's 75.57 mW (run v1.1-1), the ADC's 4.80 mW unchanged
[[goal]]
figure = "power_mw"
max = 64.2
