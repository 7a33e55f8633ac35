#!/usr/bin/env python3
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parents[2]
out = pathlib.Path(sys.argv[1])


def mutate(name, source, changes):
    text = (root / "rtl" / source).read_text()
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"{name}: the text to mutate is not found exactly once in {source}")
        text = text.replace(old, new)
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / source).write_text(text)


# SURVIVORS OF THE RELEASE DRAW
# Each is written as the source change that gives the drawn change of the Yosys netlist.
# slicer_y3: u_eq.slicer.y_out takes bit 3 of u_eq.y stuck at 1 outside reset
mutate("slicer_y3", "prml_slicer.sv", [
    ("            y_out     <= y_in;\n", "            y_out     <= y_in | 7'sd8;\n")])

# acs_valid_reset: decision_valid resets to 1
mutate("acs_valid_reset", "prml_acs.sv", [
    ("      decision_valid <= 1'b0;\n", "      decision_valid <= 1'b1;\n")])

# dc_low_sum: bit 4 of the second row stuck at 0 in low_sum of the output adder
mutate("dc_low_sum", "prml_dc_remove.sv", [
    ("assign low_sum     = {1'b0, level3[0][5:0]} + {1'b0, level3[1][5:0]};",
     "assign low_sum     = {1'b0, level3[0][5:0]} + {1'b0, level3[1][5], 1'b0, level3[1][3:0]};")])

# nco_phase1: u_nco.phase[1] inverted at the register output, for every reader
mutate("nco_phase1", "prml_nco.sv", [
    ("    logic wrap;\n", "    logic wrap;\n    logic [23:0] phase_register;\n\n    assign phase = phase_register ^ 24'd2;\n"),
    ("            phase <= '0;\n", "            phase_register <= '0;\n"),
    ("            phase <= phase_next;\n", "            phase_register <= phase_next;\n")])

# Queue pointers of one group each. The override is the last assignment of the block, so it wins.
queue_end = ("                if (valid_in) begin\n"
             "                    read_pointer <= read_pointer + 1'b1;\n"
             "                end\n"
             "            end\n")

# eq_read_reset: bit 0 of the next read pointer of group 1 inverted, reset included
mutate("eq_read_reset", "prml_eq.sv", [
    (queue_end, queue_end + "            if (g == 1) begin\n"
                "                read_pointer[0] <= !(rst ? 1'b0 : valid_in ? !read_pointer[0] : read_pointer[0]);\n"
                "            end\n")])

# eq_write_bit2: bit 2 of the next write pointer of group 2 stuck at 1 outside reset
mutate("eq_write_bit2", "prml_eq.sv", [
    (queue_end, queue_end + "            if (g == 2 && !rst) begin\n"
                "                write_pointer[2] <= 1'b1;\n"
                "            end\n")])

# eq_read_step: bit 0 of read_pointer + 1 inverted in group 1
mutate("eq_read_step", "prml_eq.sv", [
    (queue_end, queue_end + "            if (g == 1 && !rst && valid_in) begin\n"
                "                read_pointer[0] <= read_pointer[0];\n"
                "            end\n")])
