include = ["signoff/rtt_engine.limits.toml", "signoff/rtt_engine.common.toml"]
design = "design.json"

[files]
synth = "build/rtt_engine/synth.v"
odb = "build/rtt_engine/final.odb"
gds = "build/rtt_engine/final.gds"
