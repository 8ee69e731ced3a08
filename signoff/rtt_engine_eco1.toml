include = ["signoff/rtt_engine.limits.toml", "signoff/rtt_engine.common.toml"]
design = "eco/eco1/design.json"

[files]
synth = "build/rtt_engine_eco1/synth.v"
odb = "build/rtt_engine_eco1/final.odb"
gds = "build/rtt_engine_eco1/final.gds"
