Release 1.0
===========

Release 1.0 of ``fmtrig`` is the commit tagged ``v1.0``. It holds both
revisions of the block, each built from that commit by ``make``:

* the base revision, the RTL frozen at commit 73ab98e, placed and routed
  by the flow (``make gds final``),
* the ECO revision with the hop hold, patched into the base's routed
  database by ``flow/eco.tcl`` (``make eco-layout``).

Contents
--------

=======================  ====================================================
item                     where
=======================  ====================================================
specification            ``doc/plan.rst``, ``doc/interface.rst``
integration notes        ``doc/integration.rst``
design review            ``doc/design_review.rst``
RTL, base                ``rtl/``, ``design.json``
RTL, ECO                 ``eco/rtl.patch``, ``eco/design.json``
testbench and cases      ``tb/``, ``eco/tb.patch``, ``tests/cases/``
constraints              ``constraints/func.sdc``, ``constraints/shift.sdc``
flow and ECO scripts     ``flow/``, ``Makefile``, ``eco/*.mk``
sign-off configurations  ``signoff/fmtrig.toml``, ``signoff/fmtrig_eco.toml``
run records              ``runs/``
=======================  ====================================================

GDS, LEF, Liberty, netlists, SPEF and the SDC of each mode are build
products and are not committed. ``make views`` and ``make views-eco``
write them from the final databases, as the integration notes describe.

Sign-off
--------

Both revisions pass ``signoff run --release`` and every check of the
project's own. The figures are in the README and in ``runs/signoff.csv``.

=========================  ================================  ==============================
run                        base (``fmtrig``)                 ECO (``fmtrig_eco``)
=========================  ================================  ==============================
``signoff run --record``   SIGNOFF PASS, commit 7cebbe1      SIGNOFF PASS, commit 52b75aa
``signoff run --release``  SIGNOFF PASS, commit 52b75aa      SIGNOFF PASS, commit 4dd04ce
own checks                 pass (``runs/closure_base.rst``)  pass (``runs/eco_layout.rst``)
=========================  ================================  ==============================

A clean checkout of commit cd518b6 rebuilt both revisions with ``make`` and
passed ``make signoff-base`` and ``make signoff-eco``, the two halves of
``make signoff``, with every own check (``runs/signoff_release_clean.rst``).
The base's final DEF came out byte-identical to the one that the
sign-off runs above had judged.

Open items
----------

Nothing stands in ``signoff/pending``. The README lists what remains weak:
three surviving mutants that no port shows, the loop's register-to-register
slack taken from the flow's report, and the ECO's 21 flops against the
estimate of about ten.
