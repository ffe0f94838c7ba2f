Metal-only ECO of release 2.1
=============================

These files are the metal-only ECO that made release 2.1 from the routed
release 2.0 top: the drop mark of event word bit 7, wired from spare cells
of the formatter's first group (``runs/17-eco-2-1.rst``). Since release 3.0
the drop mark stands in the RTL and every layout is built from synthesis, so
no make target, check or CI step reads this folder.

The files run only from a checkout of commit ``e126612``, whose Makefile
holds the ECO's targets and reads ``eco_start_check.py`` (with
``gds_content_hash.py``, against ``runs/release-2.0-layout.txt``) and
``mask_xor.py`` from ``scripts/``.
``drop_mark_rtl.patch`` and ``drop_mark_bench.patch`` are the RTL and bench
changes of the ECO, applied by that Makefile to a copy of the release 2.0
sources.
