Release 1.1 metal ECO
=====================

``release_1_1/`` holds the ECO that made release 1.1 from the routed top of
release 1.0: the RTL patch, the ECO flow (``flow/gme_top_eco``), its design
description and its sign-off configuration, limits and frozen table.  The
layout of main is built from RTL and needs none of it, so neither the build
nor CI reads these files.

The files run at commit f287bf4 (release 1.1), where they stand at the paths
below ``release_1_1/`` and the Makefile includes ``flow/gme_top_eco/eco.mk``.
The README of that commit gives the commands, and run M5's record gives the
results.
