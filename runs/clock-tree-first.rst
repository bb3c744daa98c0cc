=================
First clock trees
=================

The first clock tree was built on run 3's placement with the tree builder's
defaults apart from ``BUFx12_ASAP7_75t_L`` buffers, the SRAM clock pins held
back and then joined to the nearest leaf of the ungated register tree, and
``SKIP_CTS_REPAIR_TIMING`` with the constraints read again in the
post-tree hook. Two faults showed, and neither run was carried further.

Scan enable timed at speed
==========================

The functional constraints left ``scan_en`` free in the flow, so that hold
would be repaired on the shift paths. Once the constraints were read again
after the tree, the worst setup path ran from ``scan_en`` to the ``SE`` pins
of the ``apb_clk`` flops, under the 842 ps bound of the ``core_clk`` to
``apb_clk`` crossing. The input delay counts from the mean arrival of the
``core_clk`` tree and the bound ignores the capturing clock's latency, so the
path could not be met by any buffering::

   worst slack max -422.60
   [INFO RSZ-0094] Found 7785 endpoints with setup violations.
        0* | ... | -422.604 | ... | u_apb_bridge/addr\[6\]$_DFFE_PP_/SE

Repair spent 20 minutes on those paths. The scan flops' ``SI`` hold check has
no condition on ``SE`` in the kit's Liberty, so the functional mode repairs
the shift paths' hold with ``scan_en`` held low as well. The functional
constraints now hold ``scan_en`` low in the flow too, as sign-off does.

Hold after the tree
===================

Timing repair after the tree inserted 15,318 hold buffers in 20 minutes and
still left hold misses (``RSZ-0064``, worst -31.8 ps at
``u_match_ram.g_256x64.u_macro/wd_in[48]``). The tree was then rebuilt in a
scratch session on the same placement and the hold misses sorted by pin
before repair:

.. list-table::
   :header-rows: 1

   * - endpoints failing hold
     - nearest leaf, location chains
     - by arrival, chains by clock gate
   * - ``SDFHx1/SI``
     - 2,444
     - 270
   * - ``SDFHx1/D``
     - 406
     - 402
   * - SRAM inputs
     - 859
     - 740
   * - all
     - 3,710
     - 1,413
   * - worst hold slack (ps)
     - -144.9
     - -80.8
   * - hold TNS (ns)
     - -115.5
     - -32.9

The register arrivals spread from 408 to 577 ps at the slow corner, mostly
between the flops behind clock gates and those on the ungated tree. A chain
cut by location alone steps between gated groups at nearly every flop. The
chains now take the flops of one clock net in a row within each half strip
(``flow/scan.tcl``). The SRAMs sat on ungated leaves about 150 ps after the
gated flops that write them. Each now joins the ungated net whose arrival
lies nearest 40 ps ahead of its earliest writing flop, within 60 um of its
clock pin (``flow/macro_clocks.tcl``). Balancing levels across the clock
gates (``-balance_levels``) left every arrival unchanged.

Not tried: a trunk of the project's own to balance the gated and ungated
branches, which would attack the 170 ps spread itself.
