# oxt_ntt sign-off configuration; the limits come from the locked file
include = "signoff/oxt_ntt.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/oxt_ntt/1_synth.v"
odb = "build/oxt_ntt/6_final.odb"
gds = "build/oxt_ntt/6_final.gds"

# seven-layer stack derived from the kit by flow/make_stack.py
[platform]
lef = ["build/kit/asap7_tech_7m.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan_en switching, both clocks at the shift rate
[[mode]]
name = "test"
sdc = ["constraints/test.sdc"]

[[timing.clock]]
name = "*"
modes = ["test"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan_en keeps the functional scan budget against both clocks, and the
# other ports take the shift mode's.
[[timing.port]]
name = ["scan_en"]
modes = ["test"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["test"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan ports carry no data in functional mode; they take the command
# ports' budget there, the tighter of the west-edge budgets.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after global placement"

[power]
workload = "test=workload"
mode = "func"

# clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["config_acknowledge_reg", "ring_request_reg"]
reason = "four-phase request and acknowledge of a configuration update, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["reset_reg"]
reason = "the core reset, which the ring side reads through a two-flop synchronizer so that it holds no frame while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["ring_payload[*]_reg"]
reason = "the payload is held stable while the request is high and is copied only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.reset_meta_reg"]
modes = ["func", "test"]
reason = "asynchronous core reset pin into its three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.reset_meta_reg"]
modes = ["func", "test"]
reason = "asynchronous ring reset pin into its three-flop synchronizer"

# committed hand-off views, each equal to the one that make views builds
[[rebuilt]]
committed = "views/oxt_ntt.lef"
built = "build/oxt_ntt/views/oxt_ntt.lef"

[[rebuilt]]
committed = "views/oxt_ntt_ss.lib"
built = "build/oxt_ntt/views/oxt_ntt_ss.lib"

[[rebuilt]]
committed = "views/oxt_ntt_ff.lib"
built = "build/oxt_ntt/views/oxt_ntt_ff.lib"

# planted faults of the project's own checks
[[fault]]
name = "gds_metal8"
build = "python3 tests/faults/gds_shape.py build/oxt_ntt/6_final.gds 80 0"
command = "make check_gds_layers"
says = "shapes on M8"
needs = ["build/oxt_ntt/6_final.gds"]

[[fault]]
name = "sram_clock_cut"
build = "openroad -no_init -no_splash -exit tests/faults/cut_sram_clock.tcl"
command = "make check_clock_tree CLOCK_TREE_ODB=build/oxt_ntt/6_final.odb CLOCK_TREE_SPEF=build/oxt_ntt/6_final_ss.spef CLOCK_TREE_CORNERS=SS"
says = "SRAMs have no clock"
needs = ["build/oxt_ntt/6_final.odb", "build/oxt_ntt/6_final_ss.spef"]

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/slvt_swap.py"
command = "make check_slvt_share SLVT_DESIGN=build/oxt_ntt/1_synth.v"
says = "is over 28%"
needs = ["build/oxt_ntt/1_synth.v"]

[[fault]]
name = "synth_area_grown"
build = "python3 tests/faults/synth_area.py"
command = "make check_utilization"
says = "is not within 1 point of 46%"
needs = ["build/oxt_ntt/2_floorplan.odb", "build/oxt_ntt/3_place.odb"]

[[fault]]
name = "scan_input_cut"
build = "openroad -no_init -no_splash -exit tests/faults/scan_break.tcl"
command = "make check_scan"
says = "FAIL chain"
needs = ["build/oxt_ntt/3_place.odb"]

[[fault]]
name = "cmd_engine_no_reset"
patch = "tests/faults/cmd_engine_no_reset.patch"
command = "make x-check"
says = "X CHECK FAIL"

[[fault]]
name = "outline_widened"
build = "openroad -no_init -no_splash -exit tests/faults/outline_widen.tcl"
command = "make check_outline"
says = "FAIL check_outline: die is"
needs = ["build/oxt_ntt/2_floorplan.odb", "build/oxt_ntt/1_synth.v"]

[[fault]]
name = "abstract_pin_north"
build = "python3 tests/faults/abstract_north_pin.py"
command = "make check_abstract"
says = "not on the south or west edge"
needs = ["build/oxt_ntt/6_final.def"]

[[fault]]
name = "model_hold_short"
build = "python3 tests/faults/model_hold.py"
command = "make check_timing_model"
says = "is below the block's"
needs = ["build/oxt_ntt/6_final.odb", "build/oxt_ntt/6_final_ss.spef", "build/oxt_ntt/6_final_ff.spef"]

[[fault]]
name = "spef_net_missing"
build = "python3 tests/faults/spef_drop_net.py"
command = "make check_views_annotation"
says = "ss: 1 unannotated"
needs = ["build/oxt_ntt/views/6_final.v", "build/oxt_ntt/views/6_final_ss.spef", "build/oxt_ntt/views/6_final_ff.spef"]

[[fault]]
name = "handoff_gds_via7"
build = "python3 tests/faults/gds_shape.py build/oxt_ntt/views/6_final.gds 75 0"
command = "make check_handoff_gds"
says = "shapes on V7"
needs = ["build/oxt_ntt/views/6_final.gds"]
