Top placement, first run
========================

``make top-place`` from an empty build folder, with the partition placed by ``make dim-place`` and its
abstract written one corner per session. Stage times: abstract 14, 12 and 15 s, synthesis 6 s, floorplan 6 s,
power grid 70 s, placement 974 s.

The die is 346.0 x 247.1 um (1.40:1), with the 110 um spine, an 11.55 um channel between the partition rows
and a 22.15 um south strip. The PLL stands at the north end of the spine with its 10 um keep-out. Synthesis gave
18,704 cells; placement 25,686 cells and 4,111 taps. ``check_power_grid`` passed on VDD, VSS and VDDA.

Result: WNS -49.2 ps, TNS -848 ps, hold +19.2 ps. The worst paths::

    rst_axi_reg/QN   s_axi_wready (output)     -49.16
    rst_axi_reg/QN   s_axi_bvalid (output)     -48.81
    rst_axi_reg/QN   s_axi_arready (output)    -30.34

The AXI slave masked its handshake outputs with the AXI reset, which is a core-clock register. Launched on a
core edge between two ``clk_axi`` edges, the path had 941 - 750 - 55 ps. The reset already reaches the handshake
registers on two ``clk_axi`` edges before the divider stops, so the mask was removed and the outputs come
straight from their registers (commit 38f9871). The same run showed the four partitions' control spine stages
merged into one register by flat synthesis; synthesis now keeps the spine stages and pin registers apart until
the netlist is written.
