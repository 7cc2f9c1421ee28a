Layout pictures
===============

The pictures are made by ``flow/picture_final.tcl`` from each level's
routed DEF and copied here by ``make release-pictures [GRADE=1200mhz]``,
which first checks that the level's sign-off report in the same build
passed and judged exactly that DEF. They show the layouts of release 1.3,
which release 1.4 keeps, with the decap and the spare islands in them.

.. list-table::
   :header-rows: 1

   * - Picture
     - Sign-off run that judged the layout
     - Final DEF (SHA-256, first 8)
   * - ``filter_partition.png``: the partition, banks in two columns along
       the west and east edges and the interpolator between them
     - ``partition_signoff_17``
     - ``d7c1222c``
   * - ``texture_filter.png``: the top with its four partitions
     - ``top_signoff_13``
     - ``35b7ee6f``
   * - ``filter_partition_1200mhz.png``: the 1.2 GHz grade's partition
     - ``partition_1200mhz_signoff_5``
     - ``f3cf50b4``
   * - ``texture_filter_1200mhz.png``: the 1.2 GHz grade's top
     - ``top_1200mhz_signoff_6``
     - ``2a6517fa``

The release 1.4 builds from fresh clones of e67e4c6 judged the same DEFs
(run record *Release 1.4*).
