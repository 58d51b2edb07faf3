Floorplan
=========

The image is placed without regions or block RAM site bindings. nextpnr's
static placer puts each unit where its pins and its neighbours pull it, and
with the netlist as it now stands that gives the layout below. Trials with
regions and with block RAM bindings placed worse or not at all, and are
listed at the end. ``flow/floorplan.py`` keeps the engine regions for later
trials, and ``make pnr FLOORPLAN=flow/floorplan.py`` applies them.

Layout
------

The figures are those of the committed seed of the last full run
(``runs/eighth_pnr.md``, seed 4 of commit ``f3bf01b``, which closes every
clock), printed by ``flow/placement_table.py`` from the routed netlist.
Columns run from 0 at the left edge to 126 at the right, rows from 0 at
the top to 95 at the bottom, and the ranges hold the middle 80% of each
group's cells. The picture is ``runs/placement.png``.

================================ ======= ========== =========== ==========
Group                            Cells   Centre     Columns     Rows
================================ ======= ========== =========== ==========
engine 0 logic                   17,819  24, 41     6 to 50     12 to 76
engine 0 index block RAMs        32      25, 77     8 to 46     70 to 82
engine 0 SRAM controller         114     27, 5      16 to 40    2 to 9
SRAM 0 pins                      65      22, 4      0 to 49     0 to 17
engine 1 logic                   17,947  99, 45     75 to 118   12 to 84
engine 1 index block RAMs        32      103, 76    89 to 118   70 to 82
engine 1 SRAM controller         115     95, 4      86 to 109   2 to 9
SRAM 1 pins                      65      108, 6     83 to 126   0 to 23
ports 0 to 3                     15,417  37, 61     25 to 51    37 to 88
ports 4 to 7                     16,555  82, 59     64 to 102   41 to 85
time-base copies, ports 0 to 3   156     37, 49     29 to 49    30 to 67
time-base copies, ports 4 to 7   156     83, 49     74 to 95    32 to 63
tap pins, ports 0 to 3           24      0, 45      0           38 to 53
tap pins, ports 4 to 7           24      126, 45    126         38 to 53
descriptor FIFOs                 6,262   57, 62     29 to 85    48 to 80
statistics and export            5,084   66, 22     45 to 94    6 to 36
port counters                    3,306   60, 77     50 to 71    71 to 85
management and register bus      6,707   71, 15     59 to 84    4 to 32
event trace                      1,257   53, 37     45 to 61    29 to 44
================================ ======= ========== =========== ==========

Each engine takes one half of the die, engine 0 the left and engine 1 the
right, with its SRAM controller in the top rows beside its SRAM's pins
(bank 0 and the upper rows of bank 7 for SRAM 0, bank 1 and the upper rows
of bank 2 for SRAM 1). The engine's pipeline spreads down its half from
the SRAM pins towards its flow index, whose 32 block RAMs sit in the two
lowest block RAM rows (70 and 82). The rows at 22 and 46 are taken by the
status, bitmap, statistics, management and trace memories and by the
descriptor FIFOs, which are read by both engines.

The tap pins sit on the two side edges, rows 38 to 53, and each group of
four ports occupies the band between its edge and the centre, below its
engine's SRAM controller. The descriptor FIFOs sit between the ports and
the engines, in the middle of the die. The time-base copies of each port
group stay within their group, so the eight time-base routes into the ports
differ by at most 0.88 ns on every seed of the run (limit 1.5 ns). The
statistics, management and register units fill the top centre between the
two SRAM controllers, and the port counters the bottom centre.

Known weaknesses
----------------

* Each engine's index sits 35 to 40 rows below its SRAM controller, so
  the index and status paths cross half the die height.
* The engines overlap the port groups in rows 41 to 87, where both compete
  for the same tiles.
* Each engine drives the read address of all sixteen descriptor FIFOs in
  the middle of the die. Since the address lost its adder that route no
  longer sets ``eng_clk``. On seeds 3 and 4 of the last run the slot
  allocator's bitmap block RAM sits about 50 columns from the used count
  that its output enables, and that route sets ``eng_clk``; on seed 3 it
  misses. The port monitor's per-port decision is spread across the die
  and sets ``sys_clk`` on seeds 3 and 4.

Trials
------

=============================================== ============================================================ ===================================================
Trial                                           Result                                                       Record
=============================================== ============================================================ ===================================================
Static placer, engine logic in regions          stopped after 35 minutes in legalization, because the        ``runs/second_pnr.md``
                                                global step ignores regions
HeAP placer, engine logic in regions            failed after 5 minutes, no legal place for an engine cell    ``runs/second_pnr.md``
Static placer, engine block RAMs bound to sites placed, estimates 63.82 MHz on ``eng_clk`` against 65.96      ``runs/second_pnr.md``
in the engine's region, logic free              free
HeAP placer at a maximum density of 0.6         placed with worse estimates (61.87 MHz on ``eng_clk``), and  ``runs/routability.md``
                                                router2 did not converge
Free placement with router2                     did not converge on the netlist of ``acdb171``               ``runs/routability.md``
=============================================== ============================================================ ===================================================
