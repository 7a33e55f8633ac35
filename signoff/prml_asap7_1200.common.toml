# MODES
# The configuration of the base grade (prml_asap7.common.toml) with the functional mode timed at 833 ps. The shift
# mode runs both clocks at 10 ns in either grade, so it keeps the base grade's constraints.
[[mode]]
name = "func"
sdc = ["constraints/asap7_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the slave answers every transfer with OKAY, so hresp is tied low"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); no register field lies in hwdata[31:24] (interface specification, Registers)"

# CROSSINGS
# Names are those of the final netlist, where synthesis names a held word after the net that it drives.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in shift mode test_mode routes rst_core_n straight to the synchronous resets of the core registers, where it is an input of clk_core with the input delays of the shift constraints and is timed in setup and hold; only its removal at the reset synchronizer's two asynchronous clears is not timed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.clear_stage[*]_reg"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and clears only the first two flops of the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.core_clearing_reg", "u_control.fabric_in_reset_reg", "u_reset_sync.settle_stage[1]_reg"]
reason = "the reset state of one domain, read by the other through a two-flop synchronizer and used there as a synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["sts_frame_lock_reg", "sts_timing_lock_reg", "u_control.fd_settled_status_reg", "u_control.track_expired_status_reg", "u_control.reload_request_reg", "u_control.u_command_crossing.acknowledge_reg", "u_control.u_command_crossing.request_reg", "u_control.u_config_crossing.acknowledge_reg", "u_control.u_config_crossing.request_reg", "u_control.u_overflow_crossing.source_toggle_reg", "u_control.u_snapshot_crossing.acknowledge_reg", "u_control.u_snapshot_crossing.request_reg", "u_control.u_snapshot_request_crossing.source_toggle_reg", "u_control.u_sync_lost_crossing.source_toggle_reg"]
reason = "status levels, and the request, acknowledge and event toggles of the handshakes, each through a two-flop synchronizer (interface specification, Configuration crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_control.config_word_core[*]_reg"]
reason = "the configuration word is held in the fabric domain from the request toggle until the acknowledge returns, and the core loads it only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_control.command_word_core[*]_reg"]
to = ["lms_enable_reg", "mode[*]_reg", "sync_enable_reg"]
reason = "the command word is held in the fabric domain from the request toggle until the acknowledge returns, and the core loads it only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_control.snapshot_word_fabric[*]_reg"]
to = ["hrdata[*]_reg", "u_control.u_regs.snapshot[*]_reg"]
reason = "the counter snapshot is held in the core domain from the request toggle until the acknowledge returns, and the fabric loads it only when the synchronized request toggles"
