include = ["signoff/dds.limits.toml", "signoff/dds_common.toml", "signoff/dds_frozen_rtl.toml"]

[files]
synth = "build/synth/dds.v"
def = "build/def/final.def"
gds = "build/flow/results/asap7/dds/base/6_final.gds"
