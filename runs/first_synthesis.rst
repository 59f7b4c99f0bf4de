First synthesis of the resolver partition
=========================================

The partition was synthesized once for each accepted number of resolvers, so
that ``RESOLVERS`` can be set from the cell counts. Each run used the
partition's own flow settings: Yosys with ``read_slang``, mapping at the slow
corner with LVT, RVT and SLVT cells, no adder map, and the RTL's clock gates
(``ICGx2_ASAP7_75t_R``) instantiated. The value reached the top module through
``read_slang -G``:

.. code-block:: sh

   make resolver_partition-synth RESOLVERS=3
   make resolver_partition-synth
   make resolver_partition-synth RESOLVERS=5

Cell counts and areas below leave out the SRAMs. Areas are Liberty areas from
Yosys's ``stat``, before scan, the clock tree and repair. Each run took about
two minutes on one thread. The RTL was not committed yet, so each set of runs
names the content hash of ``rtl/*.sv`` (the first eight digits of its SHA-1).

.. list-table::
   :header-rows: 1

   * - ``RESOLVERS``
     - cells
     - cell area (um2)
     - flops
     - clock gates
     - SLVT cells
   * - 3
     - 14,043
     - 1,877
     - 3,519
     - 27
     - 20%
   * - 4
     - 17,425
     - 2,333
     - 4,299
     - 30
     - 16%
   * - 5
     - 21,340
     - 2,815
     - 5,080
     - 33
     - 18%

These counts come from RTL ``b73307fe``. An earlier revision, before a change
to the merge, gave 14,048, 17,154 and 21,527 cells. These are the tool's lines
for four resolvers:

.. code-block:: text

   17429 7.95E+03 cells
    4299 1.25E+03   DFFHQNx1_ASAP7_75t_L
      30    8.311   ICGx2_ASAP7_75t_R
       4  5.5E+03   fakeram_256x128
   Chip area for module '\resolver_partition': 7950.462960

The specification estimates the partition at 24,000 cells and 4,000 um2 of
cells. Every value synthesizes below both. Five resolvers come nearest the
cell estimate, but they do not fit the two-column SRAM floorplan, and their
5,080 flops need chains of 635 flops on the partition's eight scan ports,
above the limit of about 600. Four resolvers give 538 flops a chain.

The flow went on with four resolvers, the default of ``mgt_pkg``. With about
2,440 um2 of cells (LEF areas) the outline formula gives a core of about
18,600 um2 (105 x 176 um), smaller than the 131 x 178 um planned from the
estimate.
