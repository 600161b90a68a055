include = ["signoff/congaree_trg.limits.toml", "signoff/congaree_trg_sources.toml"]
patience = 4
design = "design.json"

# The flow's final database is the routed database after its last repair (make eco), with fill
# and GDS. -D results=base judges the route stage's own final database (make final) instead.
[vars]
results = "eco"

[files]
synth = "build/flow/results/sky130hd/congaree_trg/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/congaree_trg/$results/6_final.odb"
gds = "build/flow/results/sky130hd/congaree_trg/$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's SRAMs have a typical view only. The flow runs on copies made by flow/make_platform.py:
# the LEF gains an antenna gate area on each input and the Liberty loses the 0.04 ns pin limit.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/platform/sky130hd/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/flow/platform/sky130hd/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/platform/sky130hd/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "build/flow/platform/sky130hd/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

# Every input is driven by sky130_fd_sc_hd__buf_4 and every output carries 10 fF, in both modes.
# The locked limits give neither, so they stand here until the limits file takes them over.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# shift mode budgets, as constraints/shift.sdc writes them: the functional ports keep their func
# budgets, and scan_in and scan_out take half the 40 ns shift period outside the block
[[timing.port]]
name = "hit*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "track*"
modes = ["shift"]
output_ns = [0.0, 6.3]

[[timing.port]]
name = "reg_req"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_write"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_addr*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_ack"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the kit's Liberty limits these SRAM inputs to 0.04 ns, which no sky130_fd_sc_hd cell can drive; its tables are flat in input slew, and the SDC's 1.5 ns design limit and the macro library's 0.5 ns default hold them instead"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after floorplanning and are stitched into eight chains after global placement; the scan ports stand in the RTL with scan_out tied low"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronizers in each clock domain that they clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.req_forward", "u_register_file.core_ack"]
reason = "request and acknowledge of the register port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_addr", "u_register_port.hold_wdata", "u_register_port.hold_write"]
reason = "the register port holds address, data and direction from the request until the acknowledge returns, and the core side takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.core_rdata"]
reason = "the core side holds the read data from the acknowledge until the next request, and the register port takes it only after the synchronized acknowledge"

# clock tree and power targets of release 1.3: clock network and total power at tt with the
# workload's activity, and the mean insertion of clk at the flip-flops at ss
[[goal]]
figure = "clock_power_mw"
max = 11.0

[[goal]]
figure = "power_mw"
max = 83.0

[[goal]]
figure = "clock_arrival_clk_func_ss_100C_1v60_ns"
max = 3.8

# faults on the flag logic
[[fault]]
name = "flag_stuck_at_zero"
build = '''sed -i "s/assign saturated = .*/assign saturated = 1'b0;/" rtl/output_stage.sv'''
fails = "bench"

[[fault]]
name = "flag_from_z_only"
build = '''sed -i "s/assign saturated = saturates(angle_sum\[23:2\]) | /assign saturated = /" rtl/output_stage.sv'''
fails = "bench"

[[fault]]
name = "flag_from_angle_only"
build = '''sed -i "s/ | saturates(z_sum\[23:2\]);/;/" rtl/output_stage.sv'''
fails = "bench"

[[fault]]
name = "flag_when_both_saturate"
build = '''sed -i "s/) | saturates(z_sum/) \& saturates(z_sum/" rtl/output_stage.sv'''
fails = "bench"

[[fault]]
name = "flag_edge_from_bit_14"
build = '''sed -i "s/value\[21:15\] != {7{value\[21\]}}/value[21:14] != {8{value[21]}}/" rtl/output_stage.sv'''
fails = "bench"

[[fault]]
name = "flag_edge_from_bit_16"
build = '''sed -i "s/value\[21:15\] != {7{value\[21\]}}/value[21:16] != {6{value[21]}}/" rtl/output_stage.sv'''
fails = "bench"

[[fault]]
name = "flag_kept_after_valid"
build = '''sed -i "s/track_word <= word_valid ? word : '0;/track_word <= word_valid ? word : track_word \& 64'h0000_0800_0000_0000;/" rtl/output_stage.sv'''
fails = "bench"
