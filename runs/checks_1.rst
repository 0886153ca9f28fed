Own checks on the final netlists
================================

The project's own checks cover what ``signoff`` does not measure: the scan chains' shift, the four-state reset
behaviour of the top's RTL, and timing of the whole design flat across both levels. Each was seen to fail on its
bad inputs (``make check-scripts-selftest``).

Scan shift, partition
---------------------

``make check-scan-dim`` on ``build/dim/final.v`` of ``dim_route_4`` (commit 3aefd97), shift mode (``scan_en``
held at 1), each chain flushed with a random pattern and compared bit by bit::

    netlist: 37867 cells below mlse_dim, read in 8 s
    chain 0: 670 flops, not inverting (own 670)
    chain 1: 671 flops, inverting (own 671)
    ...
    chain 0: 872 bits returned after 670 cycles
    chain 7: 871 bits returned after 671 cycles
    shifted 1542 cycles in 13 s
    PASS 8 chains of 670 to 671 flops

Four-state reset run
--------------------

``make check-xstate`` (Icarus, four-state, the top's RTL with the kit's cell models for the clock gates and the
clock mux): every control output is judged for X from the end of reset on::

    354214 outputs judged from here
    XCHECK PASS
