Hand-off trial
==============

We loaded the hand-off of both grades as a new user of the cluster top
would. The only guides were the README and the integration notes, each load
ran in a fresh session with an empty ``HOME``, and the files came from a
copy of the folder outside the build tree, with nothing else but the kit.
The trial first ran on the release 1.3 hand-offs as they were delivered
(release builds of eec5b3c), then on the hand-offs that release 1.4 builds.
The layouts did not change: every final DEF and GDS is that of release 1.3.

What was loaded
---------------

.. list-table::
   :header-rows: 1

   * - Files
     - Tool
     - Loaded with
     - Counted or checked
   * - ``*_{ss,tt,ff}.lib``
     - OpenSTA
     - nothing else
     - errors, warnings, one cell named after the level, pins against the
       netlist's ports
   * - ``*.lef``
     - OpenROAD
     - the kit's technology LEF
     - errors, pins against the netlist's ports, ``VDD`` and ``VSS`` as
       power and ground, pin and obstruction layers
   * - ``*.v``
     - OpenSTA
     - the kit's cell Liberty of each corner, the SRAM views and, for the
       block, the hand-off ``filter_partition_<corner>.lib``
     - unresolved references other than physical-only kit cells, macro
       counts
   * - ``*_{ss,tt,ff}.spef``
     - OpenSTA
     - its level's linked netlist
     - ``*DESIGN``, annotated nets and their share, loaded nets without
       parasitics
   * - ``*.{func,shift}.{ss,tt,ff}.sdc``
     - OpenSTA
     - the linked netlist, the corner's Liberty and SPEF
     - a static pass (plain SDC commands only, ``set_units`` first), then
       unmatched objects, unconstrained ports and endpoints
   * - ``*.gds``
     - KLayout
     - nothing else
     - the top cell's name, open references, the partition inside the
       block
   * - ``manifest.txt``
     - Python
     - the folder
     - every file listed with its checksum, none missing or extra

``make handoff-check`` does all of this (``scripts/handoff_check.py``),
then compares each SDC with sign-off's own reading of the constraints
(``make handoff-sdc-compare``).

Release 1.3 as delivered
------------------------

Both grades' folders failed 20 of 36 checks, for the same reasons::

   | (folder) | - | file names | 24 files, 35 expected | FAIL: missing manifest.txt (and 18 more) |
   | filter_partition.func.sdc | static pass, OpenSTA | static pass only | 35 commands | FAIL: 'source' command on 1 line (37), first: source /opt/signoff/sdc.tcl (and 6 more) |
   | texture_filter.func.sdc | static pass, OpenSTA | static pass only | 61 commands | FAIL: 'source' command on 1 line (27), first: source /opt/signoff/sdc.tcl (and 8 more) |

* The four SDC files were verbatim copies of the sign-off constraints.
  They source a file of the sign-off installation, call its procedure
  ``at_mean_arrival``, set Tcl variables and, at the top, define a
  procedure. On a machine without that installation they load nowhere.
* There was no manifest, and no TT parasitics beside the TT Liberty views.
* Everything else loaded: the netlists linked at every corner (47,787 and
  35,522 instances, with 16,889 and 16,034 tap and decap cells that have no
  Liberty), the Liberty views and LEFs matched the netlists' ports, the SPEF
  annotated 99.61% and 99.64% of the nets with no loaded net left out, and
  the GDS left only the SRAMs open.

What the fixes ran into
-----------------------

``handoff_sdc`` with the router, first try
   Writing the constraints with the router's own ``write_sdc`` after
   reading them on the partition's final layout gave budgets that count
   from another register than sign-off's::

      sign-off, partition func SS   -reference_pin u_pixel_queue.g_entry[3].stored[18]$_DFF_P_/CLK
      router                        -reference_pin u_pixel_queue.g_entry[2].stored[38]$_DFF_P_/CLK
      OpenSTA on the netlist        -reference_pin u_fill_buffer.g_entry[0].stored_texel[29]$_DFF_P_/CLK
      OpenROAD on the final DEF     -reference_pin u_pixel_queue.g_entry[3].stored[18]$_DFF_P_/CLK

   The router carries its own version of the mean-arrival procedure. Many
   registers lie within a fraction of a picosecond of the mean, so the
   choice follows small differences in how each tool reads the layout.
   OpenROAD on the final DEF, which is what sign-off runs, took sign-off's
   register, and writes the hand-off constraints since.

One SDC a mode
   Sign-off's own record of the constraints shows a different reference
   register at each corner (partition func: SS ``g_entry[3].stored[18]``,
   TT ``stored_texel[173]``, FF ``stored_texel[216]``). One file a mode
   cannot carry all three, so the hand-off has one file a mode and corner.

Shift mode, first generation
   The shift files took other registers than sign-off at every corner
   (partition SS ``fill_pin_texel[150]``, top ``u_return_buffer.done[3][37]``
   at all three). The kit's clock gates carry the condition
   ``(ENA) + (!ENA * SE)`` on their gated clock arc, which the timer reads
   as false once shift mode holds ``scan_en`` at 1, so every register
   behind a gate drops out of the mean. Sign-off reads the flop libraries
   without that condition. With copies of the kit's flop libraries that
   drop it, made at run time in the build tree, all 12 files of each grade
   took sign-off's registers.

   Loaded with the kit's flop libraries as installed, the same shift files
   leave 6,714 endpoints of the partition and 4,063 to 4,193 of the block
   without a timed path, the partition's ``scan_out`` ports among them;
   with the condition removed, none. The integration notes tell the
   cluster to read the flop libraries the same way, and the trial loads the
   shift files so.

Flat timing in shift mode
   The project's own flat timing read the same installed flop libraries in
   its shift sessions and counted no untimed endpoints, so the registers
   behind the clock gates had been missing from it unseen. With the
   condition-free copies it keeps 0 unconstrained endpoints in all four
   sessions, and its shift hold at FF on release 1.3's layout reads
   +11.7 ps where it read +14.4 ps; it now fails on any untimed endpoint.

Leakage in the views
   The first fix wrote the leakage into the partition's views themselves.
   The top's flow reads those views, and the top's layout moved: with only
   the ``cell_leakage_power`` line added, its global route stopped::

      Error: route.tcl, 129 global route misses timing, setup at slow -27.1 ps: no detailed routing

   The views that the flow and sign-off read stay without leakage. The
   views step writes each level's leakage beside its view, and ``make
   handoff`` puts it into the hand-off copies, the block's own plus four
   partitions. Rebuilt with the views as before, the top's DEF came out
   byte-identical to release 1.3's (``35b7ee6f``).

A timer crash
   OpenSTA 3.1.0 ended with a segmentation fault when asked for
   ``get_property arrival_max_rise`` of a register clock pin after reading
   a hand-off SDC, while ``report_checks`` and ``check_setup`` in the same
   session ran. The check uses only those. We did not look further into
   the crash.

Release 1.4 hand-offs
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1 GHz
     - 1.2 GHz
   * - ``make handoff-check``, loads
     - 32 of 32 pass
     - 32 of 32 pass
   * - SDC, unmatched objects, unconstrained ports and endpoints
     - 0, 0, 0 in all 12 files
     - 0, 0, 0 in all 12 files
   * - SPEF annotated (loaded nets without parasitics)
     - 99.61% partition, 99.64% block (none)
     - 99.69% partition, 99.60% block (none)
   * - SDC equal to sign-off's reading, command by command
     - 12 of 12
     - 12 of 12
   * - Open GDS references
     - ``fakeram7_128x64``, ``fakeregfile_64x64``
     - the same

The nets without parasitics (129 of 32,979 in the 1.1 GHz partition, 73 of
20,372 at its top) all have a driver and no load. The annotation report
lists 570 and 449 such drivers in the 1.1 GHz levels: in the partition, 104
unused SRAM read bits, the 440 open outputs of the spares and their ties,
24 unused adder outputs, ``scan_mode`` and one clock buffer whose output
drives nothing. The SS, TT and FF SPEF of each level are byte-identical,
since the kit has one set of extraction rules; they are given a corner
each for a uniform reading.

``make handoff-check-cases`` refused its three broken copies, each on the
named file and nothing else::

   handoff_check case sdc_sources_file: refused as expected: texture_filter.func.ss.sdc: 'source' command on 1 line (1), first: source /nonexistent/helper.tcl
   handoff_check case spef_of_other_level: refused as expected: filter_partition_ss.spef: *DESIGN texture_filter, expected filter_partition
   handoff_check case lef_pin_removed: refused as expected: filter_partition.lef: LEF lacks netlist ports fill_valid
   handoff_sdc_compare case: PASS, refused on fill_data[3]

Not done or left open
---------------------

* The files were loaded in the open tools on this machine, not in the
  cluster's own tools, which we do not know.
* The check compares constraints. It does not time the block a second
  time with the hand-off files.
* No antenna data could be derived (integration notes, Abstracts), and
  the Liberty views carry no dynamic power.
* The LEFs mark ``core_clk`` and ``ring_clk`` as USE SIGNAL, as the
  abstract writer leaves them. Changing the partition's LEF would change
  an input of the top's layout, so it was left.
* The netlists keep the tap and decap cells, which a timer links as black
  boxes; they are needed for LVS against the GDS.
