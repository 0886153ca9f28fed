Top placement, third run
========================

``make top-place`` at commit bf4f46a, six threads, from the partition placed with the functional SDC that holds
``scan_en`` low and its abstract written again (one corner per session). Changes against ``top_place_2``: the
same SDC change at the top, and the frozen counter's three constant bits no longer staged. Stage times:
synthesis 11 s, floorplan 7 s, power grid 81 s, placement 1,508 s (with two other flows running on the
machine).

Synthesis gave 19,972 cells; placement ends with 26,781 standard cells, 4,111 taps, the four partitions and the
PLL. The floorplan check passed: die 346.0 x 247.1 um, 3,660 pins, eight chains through 8,463 top flip-flops and
the partitions.

Result at SS with 5% OCV and ideal clocks: WNS +8.2 ps, TNS 0, hold +19.1 ps. The closest endpoints are the south
output registers::

    u_south_yq.pin_upd_record[74]_reg/QN   upd_yq_record[74] (output)    8.23
    u_south_yq.pin_upd_record[43]_reg/QN   upd_yq_record[43] (output)    8.67
    u_south_yi.pin_upd_record[228]_reg/QN  upd_yi_record[228] (output)  12.08

These figures time the partitions by their abstract from the placed partition, so paths inside a partition are
left out and the abstract's clock arcs are those of an ideal clock: an estimate until the routed partition's
views exist. The top's flip-flop and inverter count stays above the estimate of 12,000: every south pin and spine
bit is a scan flip-flop with an inverted output, and the inverters that restore the polarity make up about a
quarter of the cells.
