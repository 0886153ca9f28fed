Bank count at the first synthesis
=================================

The first synthesis of ``mlse_dim`` counted the cells for both legal values of ``NUM_BANKS``, to set the
parameter within 4 to 8 nearest the estimate of 26,000 cells per partition as placed, with the throughput target
in view.

=========  ===================  ==========  ==========  =====================  =======================
banks      synthesis recipe     cells       flip-flops  full-rate updates      random updates per beat
=========  ===================  ==========  ==========  =====================  =======================
8          generic, abc -D 941  31,072      5,886       8.00 per cycle         7.06
4          generic, abc -D 941  19,626      3,961       4.00 per cycle         not measured
8          project flow         32,174      5,366       8.00 per cycle         7.11 (bench)
=========  ===================  ==========  ==========  =====================  =======================

The first two rows come from a quick Yosys synthesis of the RTL at the partition's first full version (ASAP7
RVT at SS, flat, ABC with a 941 ps target, macros as cells), the third from ``make dim-synth`` at commit
e5385ef. The placed count of the eight-bank partition is 34,077 standard cells plus 2,196 taps and the
eight macros (``runs/dim_place_1.rst``).

Four banks come nearer the cell estimate, but they place at most four updates per cycle, half the
specification's goal of 8.0. Eight banks meet the goal (``bench_updates_per_cycle`` = 8 in the ``workload``
run) at about 31 to 34 thousand cells, 20 to 30% over the estimate and well inside the ceiling of 52,000 that
the specification's limits set. We keep ``NUM_BANKS = 8``. The banks themselves take most of the area: about
3,200 cells each, of which the P6 and P7 datapath with its Kogge-Stone adders is the larger part.
