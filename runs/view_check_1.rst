The top's timing views against flat timing
==========================================

``make view-check CHECK_STAGE=final`` times a few ports of each interface
twice at SS and at FF: once on the top's Liberty view (``texture_filter_ss.lib``
and ``texture_filter_ff.lib``, placed as one cell in a wrapper of the same
ports), and once flat, on both final netlists with the parasitics of
``top_signoff_6`` and ``partition_signoff_5``. Both sessions take the same
constraints, with port delays of 0 from the clock at its port, since the
view has no registers to count a mean from, and the 5% derates on every
cell. ``scripts/view_check.tcl`` stops when a port has no path, which it did
on ``req_data[255]`` and ``ret_data[255]`` (reserved and constant bits)
while it was written.

The views carry no derates of their own. Without derates on the block's
cell, every output read about 25 ps better on the view than flat at SS, 5%
of its clock-to-output path, so a cluster top must derate the block's cell
as it derates its own. With them, the outputs agree within 2 ps at SS and
4.4 ps at FF, and most inputs within 5 ps.

.. list-table:: Slack on the view minus slack flat, ps, where over 5 ps
   :header-rows: 1

   * - Port
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``req_valid``
     - +17.5
     - -17.7
     - +22.8
     - -15.3
   * - ``req_ready``
     - -11.7
     - +9.2
     - -2.4
     - +1.6
   * - ``ret_ready``
     - -4.8
     - +3.9
     - -5.1
     - +5.2
   * - ``ring_in_valid``
     - -26.5
     - +13.4
     - -13.8
     - +8.7
   * - ``ring_in_data[0]``
     - -7.1
     - -3.7
     - -2.3
     - -2.9
   * - ``ring_in_data[7]``
     - -20.6
     - +9.7
     - -10.8
     - +5.4

These are findings. A positive difference is slack that the view shows and
the layout does not have:

* ``req_valid`` reads 17.5 ps (SS) and 22.8 ps (FF) more setup slack on the
  view than flat. Its worst flat path ends at
  ``u_request_input.stall_request`` (732.1 ps at SS, with the port delay of 0).
* The inputs ``ring_in_valid``, ``ring_in_data[7]`` and ``ret_ready`` and
  the output ``req_ready`` read up to 13.4 ps more hold slack on the view
  (``ring_in_valid`` at SS, 8.7 ps at FF). The worst flat hold paths of the
  two ring inputs end at ring node registers (``u_ring_unit.u_ring_node.armed``
  and ``hop_zero``).

The cause was not found in this run. Every one of these ports feeds more
than one register, and the view keeps one setup and one hold arc for each
port, so a pairing of one register's data path with another's clock is the
first suspect. Until it is settled, the integration notes give the cluster
the figures above, and its hold margins on these ports must cover them: a
cluster that closes hold on the view alone could miss by up to 13.4 ps on
``ring_in_valid``.
