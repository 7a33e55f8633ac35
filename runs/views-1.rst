Hand-off views completed and read back (run views-1)
====================================================

We rebuilt the views of both kits with ``make views`` from the last final databases (``final.odb`` and
``final.gds`` of each kit, copied into a scratch build folder). Make was given ``-o final.odb -o final.gds``
so that no stage before the views ran. Every view rule ran on 2 threads, the two kits side by side.

Cause
-----

The views that the top level reads were incomplete:

- ``write_abstract_lef -bloat_occupied_layers`` gives the supplies only their top straps (M9, TopMetal1) and
  blocks the whole block on every layer that holds a shape, the ASAP7 M8 and M9 grid and the implant layers
  included. The top level could neither connect to M8 nor route over the block between the straps.
- The Liberty models held timing only, with no supply pins, leakage or internal power. Their area was the sum
  of the modelled cells, so ASAP7 gave 3,922.3 um2 (fill has no model there) and IHP 909,956.5 um2 (fill
  counted). The ``area`` line had no semicolon.
- One SDC was written, the functional mode, read without parasitics, so the register nearest the mean clock
  arrival could differ from the one chosen on the extracted design. On ASAP7 the fabric budgets referred to
  ``u_control.command_word_core[0]_reg/CLK`` this way and refer to ``u_control.seq_phase_time[11]_reg/CLK``
  now.

Change
------

- ``flow/views_abstract.tcl`` keeps the tool's signal pins and writes the supply pins again from the special
  wires, on every strap layer above the top signal layer. It also writes the blockage again, as the die on
  every routing layer up to the top signal layer.
- ``flow/views_sdc.tcl`` writes ``prml_channel_func.sdc`` and ``prml_channel_shift.sdc``, each in its own
  session with both corners and the extracted SPEF read before the mode's constraints.
- ``flow/views_liberty.tcl`` runs ``report_power`` on the corner it models. It splits the dynamic power
  between the clocks (a cell is fabric if it is on the fabric tree, or in the fan-in of a fabric register and
  off the core tree). ``flow/views_power.py`` parses the model and adds ``voltage_map``, the ``pg_pin``
  groups, related supply pins on every port, ``cell_leakage_power`` and an ``internal_power`` group on each
  clock pin. The energy per edge is the domain's dynamic power times half its period. The area is set to the
  outline. The script stops on a model it cannot parse and parses its own output again.
- ``scripts/views_check/`` holds the read-back, the last step of ``make views``. OpenROAD reads the tech and
  cell LEFs, the block LEF and both models into a generated top (``views_top``, one instance ``block``), links
  it and counts the arcs of every port per model. It also checks the pins by edge and layer as the plan places
  them, the supply pins, the blockage, and the area against the LEF. A second top gives every pin a net and
  places the block on the site and track grid, and ``pin_access`` must find an access point on every pin. Each
  model's power is then read back in a session of its own. KLayout checks that ``prml_channel`` is the only
  top cell, that the pin layers hold shapes and a label for each LEF pin, and that the metal of each grid
  layer equals the LEF supply pins on it. On IHP it also checks that TopMetal2 is empty.

The model's power uses OpenSTA's default activity (0.1 transitions per clock period at the inputs,
propagated), so it is not the block's power at the workload.

Results
-------

==============================  ==========================  ==========================
view                            before                      after
==============================  ==========================  ==========================
ASAP7 LEF supply pins           M9, 4 straps a net          M8 (3 straps, 424 pads) and
                                                            M9 (4 straps) a net
ASAP7 LEF blockage              implants, M1 to M9          M1 to M7
IHP LEF supply pins             TopMetal1, 23 straps a net  the same
IHP LEF blockage                Metal1 to TopMetal1         Metal1 to Metal5
Liberty power                   none                        leakage, clock-pin energy
Liberty area, ASAP7 / IHP       3,922.3 / 909,956.5 um2     6,992.7 / 925,888.3 um2
SDC                             functional mode only        functional and shift mode
==============================  ==========================  ==========================

Power written into the models and read back from them, in mW:

=========  ======  =======  ========  ==========  =====================
kit        corner  leakage  clk_core  clk_fabric  total read / written
=========  ======  =======  ========  ==========  =====================
ASAP7      slow    0.3176   71.405    0.976       72.699 / 72.699
ASAP7      fast    0.0186   117.646   1.587       119.251 / 119.251
IHP        slow    0.0328   75.762    2.995       78.789 / 78.789
IHP        fast    0.0171   118.794   4.609       123.420 / 123.420
=========  ======  =======  ========  ==========  =====================

The read-back check passes on both kits. From ``build/asap7/views_check.rpt``::

    LEF: 118.26 x 59.13 um, 164 signal pins, VDD and VSS on M8 M9, blockage on M1 M2 M3 M4 M5 M6 M7
    Liberty: 164 ports linked in views_top
    clk_core             input          88     88
    clk_fabric           input         127    127
    Ports without arcs: hresp htrans[0] hwdata[24] hwdata[25] hwdata[26] hwdata[27] hwdata[28] hwdata[29] hwdata[30] hwdata[31] scan_en test_mode
    Pin access: each of the 164 signal pins of block has an access point in views_nets
    GDS top cells: prml_channel
    pin labels: 166, LEF pins: 166
    M8 grid shapes: 830 merged, 830 LEF supply pins, 0 differ

The router found 502 planar access points on ASAP7 and 656 on IHP. IHP gives the same counts on Metal2 and
Metal3, with 46 TopMetal1 shapes that equal the LEF supply pins and no shape on TopMetal2. On both kits every
other data port has 1 or 2 arcs in each model. The ports without arcs are constant or unread (``hresp``,
``htrans[0]``, ``hwdata[31:24]``), or held by the functional mode (``scan_en``, ``test_mode``).

Failures
--------

The first ``make views`` failed in the check on both kits::

    ERROR: power at the fast corner reads 0 W against 0.119 W written

With both models loaded, OpenSTA gives the block no power at all at the second corner, leakage included. Its
timing there does come from the fast model: in a scratch top with the ports connected, the path from
``clk_core`` to ``m_axis_tvalid`` takes 274.60 ps at the fast corner and 466.44 ps at the slow one. The fast
model read alone returns 119.251 mW. The power is therefore read back per model in a session of its own. A top
level that needs the block's power at the fast corner must do the same.

We ran the check on broken copies of the views, with the commands of its make rule. Each run stopped with
exit code 1:

===================================  ========================================================================
broken view                          message
===================================  ========================================================================
ASAP7 LEF cut to half its size       ``LEF data from .../prml_channel.lef is discarded due to errors``
ASAP7 LEF as the tool writes it      ``LEF supply pin VDD is on M9, expected M8 M9`` (and VSS),
                                     ``LEF blocks M8, above the top signal layer`` (and M9)
ASAP7 LEF, ``adc_data[0]`` on M6     ``LEF pin adc_data[0] lies on the west edge on M6, expected the west
                                     edge on M4``
ASAP7 slow model before power        ``the slow model gives an area of 3922.321045 um2, not the LEF outline``
ASAP7 GDS, top cell renamed          ``the GDS top cell is prml_channel_top, not prml_channel alone``
IHP slow model cut to half its size  ``prml_channel_slow.lib line 2061, syntax error``
IHP fast model, one arc removed      ``adc_data[0] has 2 arcs at the slow corner and 1 at the fast corner``
IHP GDS with a TopMetal2 shape       ``1 shapes on TopMetal2, which belongs to the top level``
===================================  ========================================================================

We also tried a blockage cut back by one track pitch around every signal pin, as an abstract is often
drawn. The pin-access step alone then stops on ASAP7 with ``No access point for block/adc_data[0]
(prml_channel)`` (DRT-0073), while the blockage over the whole die passes. The abstract keeps the whole
die, and on the cut LEF the first step reports ``LEF leaves M4 open``.

The KLayout step alone, given the ASAP7 GDS with the tool's LEF, reports ``M8 metal and the LEF supply pins
differ in 830 shapes``.

``flow/views_power.py`` given the IHP slow model cut at 70,000 characters stops with ``group timing at
offset 69837 is not closed``.

Not checked
-----------

- No top level has routed to the block. Only the access points were found, on a block placed in an empty
  top.
- The SDC files, the netlists and the SPEF files are not read back.
- The shift mode has no timing model. Both models are written in the functional mode.
- The split of dynamic power between the clocks follows the rule above and was not compared with a
  simulation of either domain.
