First mutant runs
=================

``signoff run signoff/mlse_dim.toml --only mutants,coverage`` and ``signoff run signoff/mlse_top.toml --only
mutants``, at commit f40c12d with the testbench of the following commit, eleven runs.

================  ===========  ============  ===========  ==============
level             lines        branches      mutants      control mutants
================  ===========  ============  ===========  ==============
``mlse_dim``      99.0%        98.9%         29 of 30     20 of 20
``mlse_top``      not run      not run       25 of 30     17 of 20
================  ===========  ============  ===========  ==============

The top failed the bar of 26 of 30. Survivors and what followed:

- ``level_over`` and ``level_under`` of single banks stuck at 0 (both levels). The saturation case hit
  entries of two banks only. The model's ``saturate`` case now drives repeated decisions and decision pairs
  that reach all eight banks at shift 0, up to +127 and down to -128.
- A reset value bit of a south ``upd_record`` register inverted. The bench did not check the record pins
  during a core reset, which the specification holds low.
- The PLL control's ``test_mode`` synchronizer stuck at 1, and the bypass mux. No run used ``test_mode``.
- The reference-domain capture of ``rst_core_n`` never reset: the PLL control is then not reset by both
  resets together, and no run changed the multiplier before such a reset.
- The reset mask on the AXI ready outputs stuck off. The mask itself has since gone from the RTL, for
  timing (``runs/top_place_1.rst``), and the bench now holds the valids high through an AXI reset.
- A bank's ``done_valid`` reset stuck inactive. Its register reloads from reset stages one cycle later, so
  the change shows only for a reset of one cycle, which the synchronizers never give. This one stays listed
  as a survivor that no short test reaches.

The bench changes are recorded with the commit that adds them; the next mutant run is CI's.

After the bench changes of commit d014bc8 (upd pins checked through a core reset, a ``testmode`` run, the PLL
loaded to x4 before each reset of both domains, requests held through an AXI reset, lock loss by a stopped
reference), ``signoff run signoff/mlse_top.toml --only mutants`` caught 29 of 30 and 19 of 20 control mutants.
The two survivors are the bank's ``done_valid`` reset above and a new draw in the AXI slave's write-address
capture condition, which differs only if the master changes AWADDR while AWVALID is held, which AXI forbids.
