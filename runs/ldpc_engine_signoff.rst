ldpc_engine: first sign-off run
===============================

The first whole ``signoff run signoff/ldpc_engine.toml`` ran on the routed
engine of ``runs/ldpc_engine_route.rst`` (four-thread detailed route, five M4
markers) and the RTL of commit 9128a10, at six threads, in about 30 minutes.
Its verdict was SIGNOFF FAIL with 24 checks passed and four failed::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  routing      fail rules/Metal_Spacing/M4: 5 in .../routing/violations.txt
    FAIL  ir           fail drop/VDD: 56.725 % (at most 0.4), 397 mV at u_cn_0.u_macro (59.498, 194.064)
                       fail drop/VSS: 55.845 % (at most 0.4), 391 mV at u_cn_0.u_macro (59.498, 193.68)
    ERROR record       runs/signoff.csv has no row for ldpc_engine

Passed, among others: slack in every mode at both corners (setup +24.8 ps,
hold +9.3 ps), clocks, electrical, sdc, constrained, exceptions, equiv, rtl,
crossings, gatesim (the bench, its BIST run included, on the synthesized and
the final netlist), coverage, mutants, drc and lvs (with the notes that the
SRAMs are black boxes and that ASAP7 has no LVS deck), power (79.7 mW on the
workload) and placement.

Causes and what followed:

* ``test_mode`` is a port of the engine for a uniform test interface, but the
  engine has no reset synchronizer, so nothing reads it. It is now listed
  under ``[[allow]]`` with that reason, and ``--only structure`` passes.
* The five M4 markers sit at the joint of two stacked SRAMs, where the way
  into ``rd_out[0]`` of the upper macro runs along the obstruction of the
  lower one. The flow now leaves 0.192 um between stacked SRAMs; the engine
  has not been routed again with it yet.
* The drop map below (VDD, full scale 50 mV) shows the cells of the band's
  top rows, right under the SRAM columns, at the scale's top, and every SRAM
  sits 80 to 400 mV low. The SRAMs' current reaches the grid only through the
  band's rows at their lower edge: the straps over the SRAM columns do not
  connect to the SRAMs' M4 supply pins well enough. The repair (a macro grid
  of M5 straps with vias onto the SRAMs' M4 pins, the vias counted) is open.
* The record row is written by a run with ``--record`` on the engine that is
  finally signed off.

.. image:: ldpc_engine_ir_vdd_before.png

Pictures of both nets before repair: ``ldpc_engine_ir_vdd_before.png`` and
``ldpc_engine_ir_vss_before.png``, drawn by ``scripts/signoff_own/drop_map.py``
from the run's ``ir/NET.voltage.csv`` (the worst pin per square micron).

Second whole run
----------------

The second whole run (four threads, 26 minutes, with ``--record``) judged
the fourth routed engine of ``runs/ldpc_engine_route.rst``: BIST command
registered beside each SRAM, 0.192 um between stacked SRAMs, core M6 over
the SRAMs and M5 straps at 2.7 um. Its verdict was SIGNOFF FAIL with 23
checks passed::

    FAIL  slack        fail setup/func/SS: -0.069484 ns (at least 0), u_canceller.step_2[2]$_DFF_P_/QN to u_canceller.bin[3]$_SDFF_PP0_/D; 21 of 12564 endpoints miss
    FAIL  electrical   fail slew/func/SS: 87 pins over; worst _58038_/B 0.5117 ns (at most 0.32)
    OPEN  ir           fail drop/VDD: 1.2107 % (at most 0.4), 8.48 mV at u_table.u_macro (108.511, 127.824)
                       fail drop/VSS: 1.2244 % (at most 0.4), 8.57 mV at u_table.u_macro (108.511, 127.44)
    FAIL  routing      fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row
    FAIL  record       fail pending/*: nothing fails under the pending row ldpc_engine:record

Routing is now clean and the record row exists (``runs/signoff.csv``), so
both of those pending rows are gone. Hold passed at +2.8 ps, and gatesim
with the BIST run on the final netlist, equiv, rtl, crossings, lvs, drc,
power (81.6 mW), clocks, sdc and macros passed.

The setup and slew misses come from one net: a BUFx24 placement buffer in
the canceller drives 124 loads, and routed it reaches 0.51 ns of slew at
SS (limit 0.32 ns), 87 to 92 pins in every mode. They stand in
``signoff/pending`` until an ECO on the routed database splits that net.

The drop fell from 57% to 1.21%, the same as the flow's own estimate for
this grid (``runs/ldpc_engine_grid.rst``), and its worst point is now the
table SRAM. It is still three times the engine's 0.4%.

Third whole run, after the ECO
------------------------------

The third whole run (four threads, 38 minutes, with ``--record``) judged
the ECO of ``runs/ldpc_engine_eco.rst`` (FLOW_VARIANT ``eco``). Setup and
slew now pass in every mode and corner; the only failures were the
pending rows of those two misses, which nothing failed under any more::

    FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row ldpc_engine:slack:setup/func/SS: remove the row
    FAIL  electrical   fail pending/slew/func/SS: nothing fails under the pending row ldpc_engine:electrical:slew/func/SS: remove the row
    OPEN  ir           fail drop/VDD: 1.2107 % (at most 0.4), 8.48 mV at u_table.u_macro (108.511, 127.824)
                       fail drop/VSS: 1.2244 % (at most 0.4), 8.57 mV at u_table.u_macro (108.511, 127.44)

Those rows are gone, so the IR drop is the engine's one open item. The
other 24 checks passed, gatesim with the BIST run on the ECO netlist among
them.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - setup, SS (func and mbist)
     - -69.5 ps
     - +11.1 ps
   * - hold, FF
     - +2.8 ps
     - +6.4 ps
   * - slew misses
     - 87 to 92 pins
     - none
   * - clock skew
     -
     - 64.3 ps
   * - IR drop VDD / VSS
     - 1.21% / 1.22%
     - 1.21% / 1.22%
   * - power
     - 81.6 mW
     - 81.6 mW
