Runs
====

Slack is at SS in the ``func`` mode with placement parasitics and ideal clocks. Hold is the worst hold slack on ideal clocks. Overflow is that of a global route of the same database ahead of the clock tree (``make route-probe``). No run has been routed in detail yet, so no DRC count exists.

=========================  ==========  ======================  ===========  =============  ========  ========  =====  ===========
Run                        Commit      Stage reached           WNS (ps)     TNS (ps)       Hold      Overflow  DRC    Cell area
=========================  ==========  ======================  ===========  =============  ========  ========  =====  ===========
flow_bringup               574dc73     detailed placement      -668.6       -85,984        9.25      not run   --     development netlist, not the block
cell_count                 b6a0987     synthesis               --           --             --        --        --     22,295 um2 (four lanes), 25,276 (six)
place_lanes4_first         b6a0987     detailed placement      -282.5       -656,809       not run   not run   --     24,866 um2
place_lanes4_first         b6a0987     repair after placement  -107.6       -207,128       not run   0         --     about 24,890 um2
place_lanes4_second        0732cec     repair after placement  -7.7         -15.3          9.79      0         --     24,419 um2
=========================  ==========  ======================  ===========  =============  ========  ========  =====  ===========

Records: flow_bringup.rst, cell_count.rst, place_lanes4_first.rst, place_lanes4_second.rst.
