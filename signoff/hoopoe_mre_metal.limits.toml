# Top after the metal-only change on the counter-clear ECO's top: the specification's limits of the top, unchanged
include = "signoff/hoopoe_mre.limits.toml"
