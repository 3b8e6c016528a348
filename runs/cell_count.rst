Cell count and lane count
=========================

The first synthesis of the block ran with ``LANES = 6``, the planned value, and a second with ``LANES = 4``, through the project flow (``make synth``, Yosys with hierarchy kept, ASAP7 LVT and SLVT at SS, no ABC). The counts are the top line of ``synth_stat.txt`` and include the five memories.

=========  ===========  ==============  ==================================================
LANES      Cells        Area (um2)      Run
=========  ===========  ==============  ==================================================
6          157,465      25,276          ``make synth`` (build/sanok_csi), first synthesis
4          133,956      22,295          ``make synth VERILOG_TOP_PARAMS="LANES 4"`` (build/lanes4)
=========  ===========  ==============  ==================================================

One lane is about 11,200 cells, so eight lanes would give about 180,000. Four lanes come nearest the planned 50,000 cells, and ``LANES`` is set to 4 in the RTL. A subband search then takes 480 cycles, within 30 of 1,920 / 4.

The block is 2.7 times the planned size at four lanes. The largest units at six lanes were the lanes (67,000 cells together), the covariance accumulator (23,300), the estimator (17,000), the former (16,800) and the extractor (14,400). Most of the front end is storage that the specification asks for: per-process sums of the estimator (2,560 flops) and of the covariance accumulator (2,048 flops), and the selected-element FIFO (1,288 flops). The count stays within the sign-off bound of 1.5 times the locked 100,000 cells.
