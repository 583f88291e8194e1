Synthesis mapping of the slice
==============================

The first synthesis of ``fpi_slice`` mapped logic to LVT and RVT together, with Yosys's default carry logic. Its netlist missed 937 ps by about 100 ps at the SS corner before any wire was added, and the worst paths ran through the weight-by-feature multipliers into the product register. ABC had taken RVT for most gates, because the two flavours have the same area, and the final adder of each product was a ripple of ``MAJ`` cells.

Four mappings of the same RTL were timed against ``constraints/fpi_slice_func.sdc`` in OpenSTA on the synthesized netlist, without wires or placement:

=====================  ===================  =========  =========
Cell flavours for ABC  Carry logic          WNS (ps)   TNS (ps)
=====================  ===================  =========  =========
LVT and RVT            default              -97.7      -2,052
LVT and RVT            Kogge-Stone          -36.5      -232
LVT                    default              +113.6     0
LVT                    Kogge-Stone          +163.1     0
=====================  ===================  =========  =========

The flow now maps logic to LVT alone and adds Yosys's Kogge-Stone carry map (``-extra-map +/choices/kogge-stone.v``), for 3% more cells (8,805 against 8,514). SLVT is left to timing repair after placement, and RVT remains only in the kit cells that the RTL instantiates (clock gates, the divider's buffer, the clock mux). The slice's RTL has changed since, so these figures are not those of the current netlist.

Only the slice was compared. The search partition and the top were synthesized with the chosen mapping from the start.
