# Top after the counter-clear ECO: the specification's limits of the top, unchanged
include = "signoff/hoopoe_mre.limits.toml"
