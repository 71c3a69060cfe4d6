.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

=========
ACCB Runs
=========

1 Table of runs
===============

Every run that decided something is listed below, with its record. Timing
is setup at SS after the named stage, with ideal clocks, 5% OCV derates,
27 ps uncertainty and placement parasitics, as the flow's own report gives
it. Hold, global-route overflow and DRC counts come only with the clock tree
and routing, which no run has reached yet.

======  ==========  ===================  ==========  ===========  ======  ========  =====  ==================
Run     Level       Stage reached        WNS (ps)    TNS (ps)     Hold    Overflow  DRC    Area (um2), util
======  ==========  ===================  ==========  ===========  ======  ========  =====  ==================
r01     all         synthesis            n/a         n/a          n/a     n/a       n/a    191,700 cells     
r02     drain       global placement     -1,414.6    -448,475.8   n/a     n/a       n/a    n/a
r03     bank        detailed placement   -2.0        -2.0         n/a     n/a       n/a    8,776, 52%
r04     drain       detailed placement   -44.6       -3,913.0     n/a     n/a       n/a    4,332, 59%
r05     top         detailed placement   -590.7      -4,176.7     n/a     n/a       n/a    77,642, 79%
======  ==========  ===================  ==========  ===========  ======  ========  =====  ==================

The records are ``r01_first_synthesis.rst`` to ``r05_top_place.rst``.
