The top's timing views on sign-off's parasitics
===============================================

``view_check_1`` found the top's Liberty views optimistic against flat timing
on a few ports: up to 22.8 ps of setup on ``req_valid`` and up to 13.4 ps of
hold on ``ring_in_valid``. This run finds the cause and removes it.

Cause
-----

The views were timed on the flow's own extraction of the top
(``views_ss.spef``), and flat timing reads sign-off's (``parasitics/SS.spef``
of ``top_signoff_6``). The two extractions set different via resistances.
Flat timing at SS on the flow's parasitics, with the same script and
constraints (``scripts/view_check.tcl``, both final netlists), agrees with the
view within 1 ps on every sampled port except three ring inputs:

.. list-table:: Slack at SS, ps
   :header-rows: 1

   * - Port
     - View (flow's parasitics)
     - Flat, flow's parasitics
     - Flat, sign-off's parasitics
   * - ``req_valid`` setup
     - 749.6
     - 749.6
     - 732.1
   * - ``req_valid`` hold
     - -82.6
     - -82.7
     - -64.9
   * - ``ring_in_valid`` hold
     - 315.8
     - 313.5
     - 302.4
   * - ``ring_in_data[7]`` hold
     - 248.3
     - 248.6
     - 238.6

So the view was a faithful model of the wrong parasitics. ``write_timing_model``
takes its input arcs from the worst register of each port, without derates
or uncertainty, and these match the flat figures on the same parasitics.

Fix
---

``make views-top`` now runs sign-off's extraction of the final top layout
(``signoff run signoff/texture_filter.toml --only parasitics`` into
``build/parasitics/texture_filter``, again only when the layout or the
configuration changes) and each corner's view session reads that SPEF in
place of the flow's extraction (``VIEW_SPEF`` in ``flow/views.tcl``). The
hand-off SPEF of both levels are sign-off's too. The partition's views keep
the flow's extraction, because the top's layout reads them; they are handed
off for reading the partition netlist only.

Result
------

``make view-check CHECK_STAGE=final`` on the new views, flat timing on the
sign-off parasitics of ``top_signoff_6`` and ``partition_signoff_5``:

.. list-table:: Slack on the view minus slack flat, ps, largest of each sign
   :header-rows: 1

   * - Corner
     - Most optimistic (view more slack)
     - Most pessimistic (view less slack)
     - Ports within 1.5 ps
   * - SS
     - +1.1, ``ring_in_valid`` hold
     - -7.0, ``ring_in_data[0]`` hold; -6.3, ``ring_in_valid`` setup
     - 39 of 42 slacks
   * - FF
     - +1.3, ``ring_in_valid`` hold
     - -4.3, ``ring_in_data[0]`` hold; -3.5, ``ring_in_valid`` setup
     - 39 of 42 slacks

Every difference of more than 1.3 ps is on the safe side: the view shows less
slack than the layout has. The residue is on the ring inputs, the longest
port nets of the block; its cause was not analysed further. The cluster's
hold margin on the ring inputs needs to cover 1.3 ps of optimism, and on
the other sampled ports 0.8 ps (``ring_out_data[7]`` hold at SS). Some lines
of the comparison:

.. code-block:: text

   view_check SS: request  req_valid        setup view    732.1 flat    732.1 difference    0.0
   view_check SS: ring     ring_in_valid    hold  view    303.5 flat    302.4 difference    1.1
   view_check SS: ring     ring_in_data[0]  hold  view    185.9 flat    192.9 difference   -7.0
   view_check SS: ring     ring_out_data[7] hold  view    373.5 flat    372.7 difference    0.8
   view_check FF: ring     ring_in_valid    hold  view    160.9 flat    159.6 difference    1.3
   view_check FF: ring     ring_out_valid   hold  view    274.4 flat    273.7 difference    0.7

The flat session reads 569 of 160,414 nets without parasitics and none in
part (the check fails above 1% or on any partial net), at both corners. This
guard is the one that flat timing uses, seen failing there on the parasitics
of another layout; it was not run on a bad input in the view check itself.

The views carry no derates; the cluster must derate the block's cell as it
derates its own (5%), as in ``view_check_1``.

The check
---------

``make view-check`` now fails where a view shows more than 5 ps of slack
that the flat layout does not have (``VIEW_MARGIN``), and it is one of the
project checks. ``make view-check-flow-view-case`` writes the SS view again
on the flow's own extraction and expects the check to refuse it; it did:

.. code-block:: text

   view_check SS: request  req_valid        setup view    749.6 flat    732.1 difference   17.5 FAIL: view optimistic by more than 5 ps
   view_check SS: request  req_ready        hold  view    597.6 flat    588.4 difference    9.2 FAIL: view optimistic by more than 5 ps
   view_check SS: ring     ring_in_valid    hold  view    315.8 flat    302.4 difference   13.4 FAIL: view optimistic by more than 5 ps
   view_check SS: ring     ring_in_data[7]  hold  view    248.3 flat    238.6 difference    9.7 FAIL: view optimistic by more than 5 ps
   view_check refused the view timed on the flow's own extraction
