Metal-only ECO of release 1.1
=============================

This folder, ``flow/metal_eco.mk``, the ``flow/metal_eco*.tcl`` scripts and ``signoff/lzhc_top_metal_eco.toml`` build release 1.1's ``STATUS`` bit 6 from spare cells on the routed kit-ECO top, in metal alone. They run at commit ``e7c94dc`` (release 1.1), whose Makefile includes them: check that commit out and run ``make eco-metal`` or ``make signoff``.

From release 1.2 the bit is in the RTL (``rtl/lzhc_regs.sv``, ``rtl/lzhc_top.sv``) and its test in the top testbench, the top is laid out again, and these files are outside the build and CI. The patches apply to the sources of ``e7c94dc``, not to the present ones.
