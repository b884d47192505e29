# Every time-out is tripled (180 minutes). The timing audit of func at SS searches from or to
# each of the top's 1,594 ports that are not clocks, once without the path exceptions and once
# with them. Its checks took 54 to 76 minutes on the release tops, and once ran past the
# 60-minute limit on a loaded machine (run record signoff_timeouts).
patience = 3

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { SS = "views/thermal_droop_sensor_ss.lib", TT = "views/thermal_droop_sensor_tt.lib", FF = "views/thermal_droop_sensor_ff.lib" }
model = ["models/thermal_droop_sensor_model.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Bits 49 to 2 of the outgoing flit are unused in both the event and the answer format
# (Bobolink-QU interface, Flits) and tied low. Bits 63 to 61, fixed by both formats too, are
# driven by logic and are not constant in the netlist, so they are not listed either. The other
# bits carry the type, cluster or destination, queue and state or outcome.
[[allow]]
what = "constant_output"
names = ["net_out_flit[49]", "net_out_flit[48]", "net_out_flit[47]", "net_out_flit[46]",
  "net_out_flit[45]", "net_out_flit[44]", "net_out_flit[43]", "net_out_flit[42]",
  "net_out_flit[41]", "net_out_flit[40]", "net_out_flit[39]", "net_out_flit[38]",
  "net_out_flit[37]", "net_out_flit[36]", "net_out_flit[35]", "net_out_flit[34]",
  "net_out_flit[33]", "net_out_flit[32]", "net_out_flit[31]", "net_out_flit[30]",
  "net_out_flit[29]", "net_out_flit[28]", "net_out_flit[27]", "net_out_flit[26]",
  "net_out_flit[25]", "net_out_flit[24]", "net_out_flit[23]", "net_out_flit[22]",
  "net_out_flit[21]", "net_out_flit[20]", "net_out_flit[19]", "net_out_flit[18]",
  "net_out_flit[17]", "net_out_flit[16]", "net_out_flit[15]", "net_out_flit[14]",
  "net_out_flit[13]", "net_out_flit[12]", "net_out_flit[11]", "net_out_flit[10]",
  "net_out_flit[9]", "net_out_flit[8]", "net_out_flit[7]", "net_out_flit[6]", "net_out_flit[5]",
  "net_out_flit[4]", "net_out_flit[3]", "net_out_flit[2]"]
reason = "bits 49 to 2 are unused in both flit formats and held at 0"

# CROSSINGS
# Toggles and ready flags between the core, ring and sensor domains, each into a two-flop
# synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_client.ack_toggle", "u_ring_client.cfg_toggle", "u_ring_client.request_toggle", "u_sensor_if.cfg_seen", "u_sensor_if.sensor_toggle", "u_ring_client.core_link_ready", "u_ring_client.ring_link_ready"]
reason = "request, acknowledge and configuration toggles and the domains' ready flags, each through qu_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_q", "u_ring_reset.stage2_q", "u_sensor_reset.stage1_q", "u_sensor_reset.stage2_q"]
modes = ["func"]
reason = "ring reset into the ring and sensor reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
modes = ["func"]
reason = "core reset into its reset synchronizer"

# Held words, taken only once the toggle that announces them has passed its synchronizer.
[[crossing]]
scheme = "qualified"
from = ["u_ring_client.held_data", "u_ring_client.held_address", "u_ring_client.held_write"]
to = ["u_ring_client.access_data", "u_ring_client.access_address", "u_ring_client.access_write"]
gated_by = ["u_ring_client.request_toggle"]
reason = "ring access held stable until its request toggle is seen in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_client.read_data"]
to = ["u_ring_client.core_read_data"]
gated_by = ["u_ring_client.ack_toggle"]
reason = "read word held stable until its acknowledge toggle is seen in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_client.sensor_cfg"]
to = ["u_sensor_if.cfg_enable", "u_sensor_if.cfg_mode", "u_sensor_if.cfg_trim"]
gated_by = ["u_ring_client.cfg_toggle"]
reason = "configuration word held stable until its toggle is seen in the sensor domain"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.sensor_code"]
to = ["u_ring_client.last_code"]
gated_by = ["u_sensor_if.sensor_toggle"]
reason = "sensor reading held stable until its toggle is seen in the ring domain"

# The ring client samples each raw reset as data in the other domain, so that a running domain
# enters reset on one edge.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
to = ["u_ring_client.u_core_reset_sync.stage1_q", "u_ring_client.u_ring_reset_sync.stage1_q"]
modes = ["func"]
reason = "each raw reset into a two-flop synchronizer of the other domain in the ring client"

# Each reset synchronizer is cleared at once when its reset falls, and the registers behind it
# take that clear as a synchronous reset. A register caught at that edge is cleared on a later
# one, since the reset is held for at least 100 ns (Bobolink-QU interface, Resets), and the
# release is synchronized. The entry names the units whose registers sit behind the
# synchronizers, and the slices' reset inputs.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_sequencer.*", "u_notifier.*", "u_ring_client.*", "u_port*.*", "u_pop_crossbar.*", "u_net_ingress.*",
  "u_slice*.rst_n"]
modes = ["func"]
reason = "asynchronous assertion through the reset synchronizers into synchronous resets; the held reset clears every register on a later edge, and release is synchronized"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan inputs are read only in scan_shift; in func scan_en holds every scan flop on D"

# The die is fixed at RTL freeze (Bobolink-QU plan, RTL freeze).
[[goal]]
figure = "die_width_um"
min = 733.10
max = 733.11

[[goal]]
figure = "die_height_um"
min = 183.59
max = 183.61
