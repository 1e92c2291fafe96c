# Two abutted Fredericia-MTI macros: layout sign-off of the stack
include = "signoff/mti_pair.limits.toml"
design = "design.json"

[files]
odb = "build/mti_pair/mti_pair.odb"
gds = "build/mti_pair/mti_pair.gds"

[[macro]]
name = "mti"
lef = "build/mti/results/asap7/mti/base/mti.lef"
gds = "build/mti/results/asap7/mti/base/6_final.gds"
report = "build/signoff/mti/report.json"
