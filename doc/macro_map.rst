.. ----------------------------------------------------------------------------
.. macro_map.rst  Withdrawn 512x32 macro mapped onto the 256x32 banks
.. ----------------------------------------------------------------------------

====================================
Lighter-SWT macro map
====================================

1. Map
======

Each lane keeps 512 pixels of 64-bit state. With the withdrawn two-port
512x32 macro (``RM_IHPSG13_2P_512x32_c2_bm_bist``) a lane used two macros, one
for state bits 31:0 and one for bits 63:32, each addressed by the 9-bit pixel
address ``p``. The state now lives in four two-port 256x32 banks
(``RM_IHPSG13_2P_256x32_c2_bm_bist``), ``bank(d,w)``, so the block holds 16
macros in place of 8. The depth half ``d`` is address bit 8, the width half
``w`` selects the half of the state word, and ``p[7:0]`` is the bank address.

The map of one lane is given below. ``K`` is the lane number (0 to 3), and the
instance path is written with ``/`` as the hierarchy separator.

==========================  ==========  ===========  ============  ====================================
Withdrawn macro             Pixels      Bank         Bank address  Instance
==========================  ==========  ===========  ============  ====================================
state bits 31:0             0 to 255    bank(0,0)    ``p[7:0]``    ``u_laneK/u_state/u_bank_d0_w0/u_macro``
state bits 31:0             256 to 511  bank(1,0)    ``p[7:0]``    ``u_laneK/u_state/u_bank_d1_w0/u_macro``
state bits 63:32            0 to 255    bank(0,1)    ``p[7:0]``    ``u_laneK/u_state/u_bank_d0_w1/u_macro``
state bits 63:32            256 to 511  bank(1,1)    ``p[7:0]``    ``u_laneK/u_state/u_bank_d1_w1/u_macro``
==========================  ==========  ===========  ============  ====================================

Bank bit ``i`` holds state bit ``i`` for ``w`` = 0 and state bit ``32 + i``
for ``w`` = 1. The fields of the state word (Lighter-SWT specification,
section 4.1) therefore fall on the banks as follows.

===========  ============  =================================================
Width half   Bank bits     Field
===========  ============  =================================================
``w`` = 1    31:20         previous frame's I
``w`` = 1    19:8          previous frame's Q
``w`` = 1    7:0           slow-time sum, real part, bits 11:4
``w`` = 0    31:28         slow-time sum, real part, bits 3:0
``w`` = 0    27:16         slow-time sum, imaginary part
``w`` = 0    15:0          cumulative displacement
===========  ============  =================================================

2. Pins
=======

Port A writes and port B reads, both clocked by ``clk``. The ``swt_bank``
wrapper connects the pins as follows.

=============================  =================================================
Pin                            Connection
=============================  =================================================
``A_CLK``, ``B_CLK``           ``clk``
``A_MEN``, ``A_WEN``           write enable of the bank's depth half
``A_ADDR``, ``A_DIN``          local write registers beside the bank
``A_BM``                       all ones
``B_MEN``, ``B_REN``           read enable of the bank's depth half
``B_ADDR``                     ``p[7:0]`` from the lane's input address register
``B_DOUT``                     read registers beside the bank
``A_DLY``, ``B_DLY``           1
``A_BIST_*``, ``B_BIST_*``     0
``A_REN``, ``B_WEN``           0
``B_DIN``, ``B_BM``            0
``A_DOUT``                     open
=============================  =================================================

Both ``MEN`` pins are held low while ``scan_en`` is 1, so the banks neither
read nor write during scan shift.

3. Read stage and latency
=========================

A read enables both banks of the addressed depth half at edge 0 of the lane
schedule (Lighter-SWT specification, section 5.1). The read registers beside
each bank take ``B_DOUT`` at edge 1 with no logic in front of them, and only
the read half's registers load. At edge 2 the bank mux selects the depth half
by address bit 8, delayed with the data, and the 64-bit state register takes
the result.

The bank mux adds no cycle. It sits in the stage after the read registers,
which is part of the schedule of section 5.1, so the lane latency of
``17 + S`` cycles and the write-back ``17 + S`` cycles after the read already
count the registered read and the mux. Both stay within the bound of 28
cycles for every ``CORDIC_ITER`` from 8 to 12.

4. Kit set-up
=============

The flow reads SRAM views only from a run-time copy under build/kit/sram,
which ``flow/kit/setup_kit.sh`` makes from the kit's SRAM library. The copy
holds the LEF, Liberty, GDS, Verilog and CDL views without any
``RM_IHPSG13_2P_512x32`` file, and the script fails if such a file reaches
the copy. A reference to the withdrawn macro in the RTL or a netlist
therefore fails the build, and ``make check-kit`` passes only when a design
that instantiates it fails to build. The copy is keyed on the content of the
kit's views and of the script, so it is made again when either changes.
