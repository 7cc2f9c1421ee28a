Partition clock tree: banks on the tree or hung after it
=========================================================

The first clock tree of ``filter_partition`` was built from the placed
database (placed WNS +13 ps at SS with ideal clocks) with LVT buffers and the
clock wires estimated on M5. We built it twice, once with the eight bank
clock pins taken off the clock net and hung on the register tree afterwards,
and once with the banks left on the net for the tree builder. Both runs then
read the constraints again at the registers' mean arrival and repaired setup,
then hold with a 10 ps margin.

Hung on the nearest leaf net, the banks loaded leaves that were already
full. ``clkbuf_leaf_55`` took two banks and its delay at SS rose to 73.5 ps,
so the port registers on that leaf came 52 ps after the mean arrival and the
banks behind it 50 ps after the other registers:

.. code-block:: text

   73.5  237.9 ^ clkbuf_leaf_55_core_clk/Y (BUFx6f_ASAP7_75t_L)
    3.3  241.2 ^ u_bank_arbiter.select_forward[7]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   -26.4   slack (VIOLATED)

A buffer of its own for each bank, driven from the net above the nearest
leaf, still left the banks 19 to 29 ps late (up to 231.8 ps at SS against a
register maximum of 212.9 ps), because the nearest leaf stood up to 26 um
from the bank clock pin.

Left on the net, the banks are balanced with the registers by the tree
builder itself. Their latest arrival (215.1 ps) is within 2 ps of the latest
register, and the worst hold at a bank input before repair was -4.3 ps at FF.
The two versions needed the same count of hold buffers, so we kept the banks
on the tree (``clock_macro_pins`` empty in the partition settings). The hook
stays in the stage script for macros that the tree builder clocks early.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree latency at SS (ps)
     - Bank latency (ps)
     - Hold buffers
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - banks hung on their own buffers
     - 183.9 to 199.2
     - up to 231.8
     - 2547
     - 25.9
     - 9.9
   * - banks on the tree
     - 184.9 to 202.8
     - up to 215.1
     - 2522
     - 29.1
     - 10.0

Figures are from placement estimates after the clock tree stage (``cts``),
not from extraction. Most hold buffers sit behind the input ports, whose
minimum input delay of 0 leaves each port register about 20 ps short of
its hold time plus uncertainty.
