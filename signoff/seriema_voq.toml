include = ["signoff/seriema_voq.limits.toml", "signoff/seriema_voq_design.toml", "signoff/bumps.toml"]
design = "design.json"

# The constraint audit at the slow corner reads every one of the 2,455 ports in one thread and took close to
# an hour in each mode (runs 12 and 13); twice the stock time-outs let it finish on a loaded machine.
patience = 2

# The flow's variant (make VARIANT=...); -D variant=NAME signs off another.
[vars]
variant = "base"

[files]
synth = "build/flow/synth/seriema_voq.v"
def = "build/flow/results/asap7/seriema_voq/$variant/6_final.def"
gds = "build/flow/results/asap7/seriema_voq/$variant/6_final.gds"

