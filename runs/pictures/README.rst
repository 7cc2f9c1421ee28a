Layout pictures
===============

The pictures are made by ``flow/picture_final.tcl`` from each level's
routed DEF and copied here by ``make release-pictures [GRADE=1200mhz]``,
which first checks that the level's sign-off report in the same build
passed and judged exactly that DEF. They show the layouts of release 1.5,
made by its release builds from a fresh clone of c5b7faf (run record
*Release 1.5*), with the decap and the spare islands in them.

.. list-table::
   :header-rows: 1

   * - Picture
     - Sign-off run that judged the layout
     - Final DEF (SHA-256, first 8)
   * - ``filter_partition.png``: the partition, banks in two columns along
       the west and east edges and the interpolator between them
     - ``release_6`` (figures as ``partition_signoff_19``)
     - ``393596c2``
   * - ``texture_filter.png``: the top with its four partitions
     - ``release_6`` (figures as ``top_signoff_15``)
     - ``31b589c1``
   * - ``filter_partition_1200mhz.png``: the 1.2 GHz grade's partition
     - ``release_6`` (figures as ``partition_1200mhz_signoff_6``)
     - ``8d902db2``
   * - ``texture_filter_1200mhz.png``: the 1.2 GHz grade's top
     - ``release_6`` (figures as ``top_1200mhz_signoff_7``)
     - ``eef7b13e``

The pictures of releases 1.3 and 1.4 are in the history of this folder.
