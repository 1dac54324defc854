Run 36: release 4.0, area by stage
==================================

The stage databases that run 34 built for release 4.0 (final DEF equal to run
32's) were read back by ``make report-area``, which lists every cell of each
stage with its unit and area (``scripts/report_area_cells.tcl``), the
registers that reach no output port or macro input
(``scripts/report_dead_registers.tcl``), and sums them by stage, unit, class
and drive (``scripts/report_area.py``, report in
``build/piedmont/reports/area.txt``). Upsized cells are judged against run
34's final setup slack at SS from ``make report-power-breakdown``. No stage
was rebuilt, so the figures are those of the signed-off layout.

Units follow the floorplan's grouping: registers by their path, and the logic
in front of a register with it. Clock tree cells reach no register's data
input, and so fall to ``other`` or to the unit whose cells they were found
behind. Classes follow the stage at which a cell first appears: cells of the
synthesized netlist are flops, clock gates, arithmetic (full and half adders,
majority and XOR cells) or other logic; cells added at global placement and
detailed placement are placement buffers; cells added from the clock tree
stage on are hold buffers (by name), clock tree buffers (by name) or timing
repair cells. At synthesis each flop is counted at its scan twin's area, as
the floorplan stage does.

Starting utilization
--------------------

At the floorplan stage the synthesized cells take 7,489.1 um2 with each flop
at its scan twin's area, and the SRAMs 3,451.0 um2, together 57.8% of the core
of 18,942.3 um2 (floorplan stage log of run 34)::

   cells 7489.1 um2 with scan flops, macros 3451.0 um2
   die 179.712 x 112.320 um, core 175.392 x 108.000 um, 400 rows, utilization 57.8%

That is 3.8 points over the specification's starting utilization of 54%.
Routed, the standard cells take 8,035.1 um2 and, with the SRAMs, 61.1% of the
core (run 34).

Area by class and stage
-----------------------

.. list-table:: Standard-cell area (um2)
   :header-rows: 1

   * - Class
     - Synthesis
     - Placed
     - Clock tree
     - Shift clock
     - Routed
     - Final
   * - Scan flops
     - 2,558.8
     - 2,558.8
     - 2,558.8
     - 2,558.8
     - 2,558.8
     - 2,558.8
   * - Clock gates
     - 5.0
     - 5.0
     - 8.4
     - 8.4
     - 8.4
     - 8.4
   * - Arithmetic
     - 1,874.0
     - 1,884.2
     - 1,867.7
     - 1,867.7
     - 1,864.9
     - 1,864.9
   * - Other logic
     - 3,051.3
     - 2,957.7
     - 2,946.2
     - 2,946.2
     - 2,944.8
     - 2,944.8
   * - Placement buffers
     - 0
     - 252.6
     - 200.7
     - 200.7
     - 199.6
     - 199.6
   * - Timing repair cells
     - 0
     - 0
     - 189.3
     - 189.3
     - 188.4
     - 188.5
   * - Hold buffers
     - 0
     - 0
     - 73.9
     - 173.4
     - 192.6
     - 205.0
   * - Clock tree buffers
     - 0
     - 0
     - 65.2
     - 65.2
     - 65.2
     - 65.2
   * - Total
     - 7,489.1
     - 7,658.3
     - 7,910.1
     - 8,009.7
     - 8,022.6
     - 8,035.1

The layout adds 546.0 um2 (7.3%) to the synthesized netlist. Global
placement's repair removes 948 synthesized buffers and inverters (61.5 um2)
and adds 3,330 buffers (225.8 um2), of which the clock tree stage removes 899.
The clock tree stage replaces 692 synthesized gates by 840 remapped ones and
adds 1,325 repair buffers (together 188.5 um2 of timing repair cells at
final). Hold buffers take 205.0 um2 (928 added at the clock tree stage, 1,151
at the shift clock stage and 376 in routing, ECO and final), clock tree
buffers 65.2 um2 and the bank gates 3.4 um2. Resizing of surviving cells is
small by comparison: a net 21.9 um2 less at global placement (1,660 cells
shrunk, 1,055 grown) and 50.8 um2 more at the clock tree stage (2,711 grown,
826 shrunk).

Area by unit
------------

::

   unit     synthesis  placed  clock tree  shift clock  routed   final
   front        706.3   715.0       725.9        736.1   735.9   735.9
   level        757.8   771.8       849.8        856.4   859.7   859.8
   ahb          342.7   364.2       384.1        419.2   420.6   427.3
   tx_cap        25.6    27.0        41.3         43.0    43.0    43.0
   obs_cap       40.1    44.4        59.2         84.4    85.6    86.4
   lane0       1437.4  1472.9      1517.3       1525.2  1526.8  1527.5
   lane1       1397.2  1435.7      1456.5       1459.5  1462.7  1465.6
   lane2       1394.4  1415.3      1441.5       1447.0  1448.1  1448.6
   lane3       1376.3  1399.8      1422.4       1425.2  1426.3  1427.1
   other         11.4    12.3        12.1         13.8    13.8    14.0

Final area by unit and class (um2)::

   unit      flop  clock_gate  arithmetic  logic  placement  repair   hold  clock_tree   total
   front    210.0         0.0       188.7  300.6       13.6     6.0   17.1         0.0   735.9
   level    328.2         1.9       159.8  247.3       18.4    33.0   17.8        53.4   859.8
   ahb      204.9         0.6         1.1  134.6       20.5     0.9   60.8         3.9   427.3
   tx_cap    20.0         0.0         0.0    5.7        1.1     0.2    9.4         6.6    43.0
   obs_cap   32.4         0.3         0.0    7.4        3.5     0.0   41.5         1.3    86.4
   lane0    458.5         1.4       387.6  568.0       42.0    44.3   25.8         0.0  1527.5
   lane1    437.3         1.4       377.7  562.2       39.6    35.9   11.4         0.0  1465.6
   lane2    431.5         1.4       379.3  562.3       30.6    32.3   11.1         0.0  1448.6
   lane3    425.5         1.4       370.7  555.9       29.2    35.9    8.4         0.0  1427.1
   other     10.4         0.0         0.0    0.7        1.1     0.0    1.9         0.0    14.0

The four lanes hold 73.0% of the final area, and 64% of theirs is arithmetic
and other logic. The bus and the two captures take 102 of the 205
um2 of hold buffers, most of them added for shift mode.

Drive strength
--------------

Cells other than flops, at synthesis and final::

   drive  synthesis     um2  final     um2
   1          26459  2933.0  27250  3035.0
   2          14940  1877.9  17756  2039.8
   3            400    29.9   1076    87.0
   4            348    37.0   1588   160.9
   5             90     9.2    170    18.5
   6            244    38.4    358    55.0
   8             24     3.6    146    24.7
   12             0     0.0    197    46.2

Drives 10 to 24 and cells without a drive in their name take 1.4 um2 at
synthesis and 9.2 um2 final.

Cells of drive 3 and more take 119.5 um2 at synthesis and 395.9 um2 final. Of
the synthesized cells that the layout grew (not flops), 1,231 lie on paths
with 25 to 50 ps of final setup slack at SS and 364 on paths with 50 ps and
more; together they grew by 33.2 um2, so downsizing the grown cells alone can
recover little.

Gates with joined inputs
------------------------

Synthesis ties two inputs of 2,951 gates to one net (380.8 um2); 2,895 of them
are in the final layout (372.7 um2), and with the two capture SRAMs, which tie
address pins, they make the 2,897 cells of run 34's count. Most are
``AO32x1`` with A2 and A3 joined (1,756 at synthesis), which is the function
of ``AO22x1``. In the kit ``AO32x1`` takes 0.117 um2 and ``AO22x1`` 0.131
um2, so synthesis chose the smaller cell. Remapping the joined-input gates
would not recover area.

Registers
---------

Every one of the 6,984 registers of the synthesized netlist reaches an output
port or an SRAM input (``dead: 0 registers and 0 other cells``). With the bus
read data and the scan outputs left out, 99 registers reach nothing else: the
bus read data registers (``u_ahb.hrdata``, ``u_dp_regs.read_data``), the
``LEVEL_SAT`` counts, the transmit and capture status bits and their
synchronizers, all of which the register map reads. No register is unneeded
by the function.

Not checked
-----------

The unit of a clock tree or hold buffer follows the first labelled cell that
drives it, which is a convention and not a measured share. The report reads
the stage databases of one build; it was not run on an earlier release.
