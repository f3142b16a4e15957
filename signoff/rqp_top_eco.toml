# rqp_top_eco: sign-off configuration of the top after its timing ECO

include = ["signoff/rqp_top.limits.toml", "signoff/rqp_top_design.toml"]

[files]
synth = "build/rqp_top/synth/synth.v"
def   = "build/rqp_top/eco/final.def"
gds   = "build/rqp_top/eco/final.gds"

# The ECO starts from the routed top, which make rebuilds
# from the same scripts. The logic rule itself allows the ECO's changes
# (resized cells and new buffers), so no cell needs an exception.
[frozen]
start  = "build/rqp_top/flow/final.def"
keep   = ["logic", "pins", "outline"]
