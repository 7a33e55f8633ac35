#!/usr/bin/env python3
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parents[2]
out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)


def mutate(source, module, old, new):
    text = (root / "rtl" / source).read_text()
    if text.count(old) != 1:
        sys.exit(f"{source}: the text to mutate is not found exactly once")
    text = text.replace(old, new).replace(f"module {module} ", f"module {module}_mutant ", 1)
    (out / f"{module}_mutant.sv").write_text(text)


# nrz_last is loaded on every opened edge of the state clock, not only with nrz_valid
mutate("prml_frame_sync.sv", "prml_frame_sync",
       "      if (nrz_valid) begin\n        nrz_last <= nrz_bit;\n        window <= next_window[29:1];\n      end\n",
       "      nrz_last <= nrz_bit;\n      if (nrz_valid) begin\n        window <= next_window[29:1];\n      end\n")

# a frame abort clears dropping as well as written
mutate("prml_stream_out.sv", "prml_stream_out",
       "      if (frame_abort) begin\n        written <= 1'b0;\n      end",
       "      if (frame_abort) begin\n        written <= 1'b0;\n        dropping <= 1'b0;\n      end")

# y_hold resets to 32 (bit 5 of the reset constant inverted)
mutate("prml_lms_label.sv", "prml_lms_label",
       "            y_hold <= '0;\n",
       "            y_hold <= 7'sd32;\n")
