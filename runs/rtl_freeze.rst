RTL freeze
==========

The RTL is frozen at commit ``bed0c5f`` (the last commit that touches
``rtl/``). From here on an RTL change needs a reason from a sign-off report,
a review or a failing test, and is made as an ECO patch in ``eco/``.

What stood at the freeze:

* The bench passes all twelve runs, with coverage of 99.5% of lines and
  97.4% of branches over the top's RTL, and the mutant bars at both levels
  (``signoff run ... --only bench,coverage,mutants``). Coverage runs in CI
  from here on.
* Two mutants survive, and no test at the ports can show either. One holds
  the enable of the blue channel's last stage clock gate high, so the gated
  registers reload the value they already hold. The other keeps the
  snapshot acknowledge of the stall counters low, so the snapshot is taken
  again until the ring side lands it, still from a core edge inside the
  window that the specification allows.
* ``filter_partition`` passes its whole sign-off on this RTL (run
  ``partition_signoff_3``, repeated on the frozen RTL with the same figures).

Partition outline
-----------------

The outline becomes a goal of the limits at the freeze. It is derived from
the routed partition of run ``partition_signoff_3``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells with taps, without fill and decap
     - 5,007.5 um2
   * - Macros (eight ``fakeram7_128x64``)
     - 2,889.2 um2
   * - Core at 52% final utilization, 1.4:1
     - 145.8 x 104.2 um (15,186 um2)
   * - Nearest core on the site and row grid
     - 146.88 x 103.68 um, 51.9% at 1.42:1 (die 148.608 x 108.0 um)
   * - Core of the layout of the first full pass
     - 148.608 x 105.84 um, 50.2% (die 150.336 x 110.16 um)

The layout now has that outline (run ``partition_signoff_4``): 146.88 x
103.68 um of core in a die of 148.608 x 108.0 um, 51.9% at the end.

Changes after the freeze
------------------------

* ``91345a7``: the request and fill input registers load at every edge
  instead of behind a clock gate enabled by the port's valid and ready. The
  reason is a timing report: on the frozen RTL the top's routing stage stopped
  at global route with -119.5 ps from ``req_valid`` to the enable of that
  clock gate, which is clocked about 190 ps ahead of its registers and so
  leaves the 320 ps port budget too little of the period (run
  ``top_signoff_1``, third netlist). An earlier trial had shown the same
  on ``fill_valid`` (-72.3 ps). The bench, coverage and mutants pass on
  the change.
