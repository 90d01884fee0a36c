name = "jep_slice-eco"
include = ["signoff/jep_slice.limits.toml", "signoff/power_sources.toml", "signoff/jep_slice_block.toml"]
design = "design.json"

# Release 1.2's routed layout with the functional ECO of the element masks
[vars]
result = "patch"

[files]
synth = "build/jep_slice/synth.v"
def = "build/jep_slice/$result.def"
gds = "build/jep_slice/$result.gds"

[frozen]
start = "build/release_1_2/build/jep_slice/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["u_config.element_mask*"]
reason = "The ECO adds the 88 element mask flip-flops as new sinks of the core clock tree."

# The ECO's own targets: no cell of the start moves or changes size; what it adds, takes out and routes again
# is recorded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"
