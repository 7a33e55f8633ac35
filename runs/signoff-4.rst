Release run (`make signoff`, run signoff-4)
===========================================

``SIGNOFF_ARGS=--record make signoff`` on a fresh clone of commit 323cf37 with an empty build folder,
both kits side by side at 4 threads each, from 19:18 machine time. The RTL is that of commit 531d783, the
rebalanced timing loop (run stage-budget-1). The run needed one restart of the IHP level and one repeat of
the ASAP7 sign-off, both recorded below. Both verdicts are SIGNOFF OPEN.

What happened
-------------

ASAP7 ran through to GDS, views and the own checks without a stop (flow 90 minutes). Its ECO stage found
setup +23 ps and hold +12 ps, above its margins, and changed nothing. Its sign-off then failed one check:

::

   fail unlisted/shift: 2905 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
        u_control.u_status_sync.first_stage[3]_reg (clk_fabric), rst_core_n (asynchronous) to
        u_survivor.u_gate.gate.ENA (clk_core).

With ``scan_en`` now free in shift mode (commit 51c8dd3) the functional paths are searched in that mode,
and ``test_mode`` routes ``rst_core_n`` straight to the core reset there. The shift mode gained a
``[[crossing]]`` entry of scheme other for ``rst_core_n`` with its reason (commit caac9ea), and the ASAP7
sign-off was run again on the same databases at that commit: SIGNOFF OPEN.

IHP stopped in its ECO stage at 20:22. The extraction of the routed block read setup -0.160 ns, within the
ECO's reach of a twentieth of the period, so the stage started a setup repair, and the resizer stopped the
session:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12440/X' and net 'net12439' at
   grid (740250, 324450): found route to 1 pins, expected 2

A repair by sizing only (commit 856ce64) hit the same error. Commit c4c3da9 makes the guides again before a
setup repair and lets the stage go on to hold when the resizer stops, and the IHP level was restarted from
its routed database with ``scripts/signoff.sh sg13g2`` (stamps unchanged up to the route stage). The guides
did not cure the error, the stage went on, rerouted 32 nets clean in 13 minutes and read setup -0.161 ns,
hold +0.068 ns. The IHP sign-off step ran after commit caac9ea had reached the checkout. The ASAP7 database
was made with the ECO script of 856ce64, whose only change touches the setup repair, which ASAP7 did not
need.

Results
-------

============================================== ======================== ==========================
figure                                         ASAP7                    IHP SG13G2
============================================== ======================== ==========================
placed WNS / TNS (flow, estimated wires)       +52 ps / 0               -0.07 ns / -0.10 ns
setup after the tree (flow)                    +11 ps                   -0.205 ns
setup at the ECO stage, extracted (flow)       +23 ps                   -0.160 ns
sign-off setup, slow corner                    +24.3 ps                 -0.161 ns, 8 of 6,775, TNS -0.706 ns
sign-off hold, fast corner                     +10.2 ps (shift)         +0.068 ns
placed cells / after routing                   26,986 / 28,104          36,371 / 38,296
utilization placed / final (own check)         57.9% / 60.5%            58.6% / 64.4%
SLVT share (own check)                         0.1%                     none
insertion / skew, slow (own clock report)      282 / 58 ps              1.755 / 0.270 ns
ACS loops, worst slack, depth (own report)     +148.1 ps, 16 cells      +213.3 ps, 21 cells
static IR drop VDD / VSS                       2.72% / 2.24%            0.116% / 0.124%
power at the workload                          14.1 mW                  66.2 mW
DRC, LVS                                       pass, pass by tracing    pass, pass
bench, gatesim                                 14 of 16, 20 of 24       16 of 16, 24 of 24
coverage lines / branches                      cannot run (DR-17)       98.3% / 94.3%
mutants, all / control                         cannot run (DR-17)       28 of 30 / 17 of 20
scan shift, reset simulation (own checks)      pass, pass               pass, pass
views read back                                pass                     pass
verdict                                        SIGNOFF OPEN             SIGNOFF OPEN
============================================== ======================== ==========================

Against run signoff-3 on the first frozen RTL, IHP setup went from -1.271 ns on 81 endpoints to -0.161 ns on
8, and the IHP cell count from 38,443 to 38,296 with 396 more flip-flops. The IHP misses are the NCO wrap
register, from the frequency word, and the Booth digit registers of the interpolator's fourth stage. ASAP7
setup went from +17.4 to +24.3 ps and hold from +1.9 to +10.2 ps.

Times: ASAP7 flow 90 minutes, own checks 11 minutes, sign-off 16 minutes. IHP flow 64 minutes to the
stop, then 37 minutes from the routed database, own checks 8 minutes, sign-off 30 minutes.

Own reports
-----------

ACS loops at the slow corner, extracted, propagated clocks (`scripts/acs_report.tcl` in `make signoff`)::

   state  bits  predecessors startpoint                         endpoint                             slack_ps  depth registers
   0      0000  0,5          u_acs.path_metric[0][3]_reg        u_acs.path_metric[0][2]_reg             170.2     15 1
   1      0001  0,5          u_acs.path_metric[0][1]_reg        u_acs.path_metric[1][1]_reg             236.6     14 1
   2      0011  1,6          u_acs.path_metric[1][2]_reg        u_acs.path_metric[2][2]_reg             148.1     16 1
   3      0110  2            u_acs.path_metric[2][0]_reg        u_acs.path_metric[3][8]_reg             443.5      9 1
   4      0111  2            u_acs.path_metric[2][0]_reg        u_acs.path_metric[4][9]_reg             422.6     10 1
   5      1000  7            u_acs.path_metric[7][0]_reg        u_acs.path_metric[5][8]_reg             447.9      9 1
   6      1001  7            u_acs.path_metric[7][0]_reg        u_acs.path_metric[6][9]_reg             426.9     10 1
   7      1100  3,8          u_acs.path_metric[3][0]_reg        u_acs.path_metric[7][4]_reg             161.7     15 1
   8      1110  4,9          u_acs.path_metric[4][3]_reg        u_acs.path_metric[8][7]_reg             155.6     15 1
   9      1111  4,9          u_acs.path_metric[9][1]_reg        u_acs.path_metric[9][7]_reg             170.8     16 1
   ACS_REPORT PASS asap7: 10 loops of one register each, worst slack 148.1 ps, deepest path 16 cells

   state  bits  predecessors startpoint                         endpoint                             slack_ps  depth registers
   0      0000  0,5          u_acs.path_metric[0][3]_reg        u_acs.path_metric[0][7]_reg             492.7     19 1
   1      0001  0,5          u_acs.path_metric[5][1]_reg        u_acs.path_metric[1][8]_reg             213.3     21 1
   2      0011  1,6          u_acs.path_metric[6][2]_reg        u_acs.path_metric[2][0]_reg             738.2     19 1
   3      0110  2            u_acs.path_metric[2][0]_reg        u_acs.path_metric[3][7]_reg            1971.5     14 1
   4      0111  2            u_acs.path_metric[2][0]_reg        u_acs.path_metric[4][7]_reg            2078.1     13 1
   5      1000  7            u_acs.path_metric[7][0]_reg        u_acs.path_metric[5][9]_reg            1845.2     13 1
   6      1001  7            u_acs.path_metric[7][0]_reg        u_acs.path_metric[6][9]_reg            1960.6     13 1
   7      1100  3,8          u_acs.path_metric[8][1]_reg        u_acs.path_metric[7][2]_reg            1085.2     17 1
   8      1110  4,9          u_acs.path_metric[9][2]_reg        u_acs.path_metric[8][7]_reg             783.3     18 1
   9      1111  4,9          u_acs.path_metric[9][1]_reg        u_acs.path_metric[9][7]_reg             582.2     18 1
   ACS_REPORT PASS sg13g2: 10 loops of one register each, worst slack 213.3 ps, deepest path 21 cells

Core clock insertion delay and skew (`make clock-report`)::

   asap7
   clk_core on final.odb, parasitics extracted from the routing, 2901 register clock pins
   corner   min_ns  mean_ns   max_ns  skew_ns   acs_ns      sinks  verdict
   slow      0.224    0.260    0.282    0.058    0.256       2901  PASS
     earliest u_eq.gen_group[2].queue_update[3]_reg/CLK 0.224, latest longest_run[4]_reg/CLK 0.282
   fast      0.134    0.158    0.170    0.036    0.153       2901  PASS
     earliest u_eq.gen_group[2].queue_update[3]_reg/CLK 0.134, latest u_freq_det.previous_run[3]_reg/CLK 0.170
   caps: insertion 0.350 ns, skew 0.080 ns

   sg13g2
   clk_core on final.odb, parasitics extracted from the routing, 2901 register clock pins
   corner   min_ns  mean_ns   max_ns  skew_ns   acs_ns      sinks  verdict
   slow      1.485    1.635    1.755    0.270    1.587       2901  PASS
     earliest nrz_bit_reg/CLK 1.485, latest u_freq_det.previous_bit_reg/CLK 1.755
   fast      0.642    0.717    0.764    0.122    0.677       2901  PASS
     earliest nrz_bit_reg/CLK 0.642, latest u_freq_det.previous_bit_reg/CLK 0.764
   caps: insertion 2.7 ns, skew 0.6 ns


Not done, and the release bars
------------------------------

- ``signoff run --release`` was run on each level on the same databases at commit caac9ea (own output
  folders). The release bars allow nothing open, so both fail on exactly their open items::

     SIGNOFF FAIL prml_asap7 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim
     SIGNOFF FAIL prml_sg13g2 (not signed off): 28 passed; failed: slack
- The IHP ECO's setup repair did not run, so the flow's margin of 50 ps over sign-off is not met on IHP.
- The DRC check drew its 36 windows of the ASAP7 die at the default seed only.
