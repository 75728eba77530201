# ----------------------------------------------------------------------------
# kinneret_lbt.toml    Kinneret-LBT sign-off configuration
# ----------------------------------------------------------------------------

include  = "signoff/kinneret_lbt.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/kinneret_lbt/1_synth.v"
odb   = "build/kinneret_lbt/final.odb"
gds   = "build/kinneret_lbt/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints take the core period in ps from the grade

[[mode]]
name = "func"
sdc  = ["constraints/kinneret_lbt_func.sdc"]
vars = { CORE_PERIOD = "941" }

[[mode]]
name = "shift"
sdc  = ["constraints/kinneret_lbt_shift.sdc"]
vars = { CORE_PERIOD = "941" }

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------

# The power test follows the workload in one run. Activity is taken over the
# stretch in which it accepts a sample and a gained TX subcarrier in every
# cycle, with every subband granted.

[power]
workload = "test=workload,then=power"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Scan ports in function mode
# ----------------------------------------------------------------------------

# The tester holds the scan ports still in function mode. They take the
# sensing interface's budget, so that their paths stay timed.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# ----------------------------------------------------------------------------
# Port budgets in shift mode
# ----------------------------------------------------------------------------

# The function ports keep their function-mode budgets while the tester holds
# them still during shift.

[[timing.port]]
name      = "sense_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "txin_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "txout_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "status_*"
modes     = ["shift"]
output_ns = [0.0, 0.515]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset inputs, each released by a two-flop reset synchronizer; rst_core_n also clears the acknowledge synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level"]
reason = "request level of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.acknowledge_level"]
reason = "acknowledge level of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_write_data"]
reason = "held by reg_port from before the request level rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.response_read_data"]
reason = "held by reg_bridge while the acknowledge level is high"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "fft_twiddle_rom"
text   = ["6'd17", "6'd19", "6'd23", "6'd25", "6'd29", "6'd31", "6'd32", "6'd34", "6'd35", "6'd37",
          "6'd38", "6'd40", "6'd41", "6'd43", "6'd44", "6'd46", "6'd47", "6'd48", "6'd49", "6'd50",
          "6'd51", "6'd52", "6'd53", "6'd54", "6'd55", "6'd56", "6'd57", "6'd58", "6'd59", "6'd60",
          "6'd61", "6'd62", "6'd63"]
reason = "no stage pair forms these exponents: n·r·64/L reaches only multiples of 1 up to 15, of 2 up to 30 and of 3 up to 45"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["sense_tdata[10]", "sense_tdata[11]", "sense_tdata[12]", "sense_tdata[13]", "sense_tdata[14]", "sense_tdata[15]",
          "sense_tdata[26]", "sense_tdata[27]", "sense_tdata[28]", "sense_tdata[29]", "sense_tdata[30]", "sense_tdata[31]"]
reason = "the sensing beat carries 10-bit I in bits 9:0 and Q in bits 25:16, and the interface leaves the other bits unread"
