# Power of the block at another corner than sign-off's typical one, for the integration notes: the whole
# configuration of signoff/biau.toml with the power check's corner set by -D power_corner=SS or FF.
# Run with --only power; the verdict of such a run is PARTIAL and signs nothing off.
include = "signoff/biau.toml"
name = "biau-power-$power_corner"

[vars]
power_corner = "SS"

[power]
corner = "$power_corner"
