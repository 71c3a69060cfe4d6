.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

=========
ACCB Runs
=========

1 Table of runs
===============

Every run that decided something is listed below, with its record. Timing
is setup at SS after the named stage, with 5% OCV derates, 27 ps
uncertainty and the parasitics of that stage (placement or global route
estimates), as the flow's own report gives it: ideal clocks up to
placement, the built tree after it. Hold is at FF. Overflow is the global
route's total after its last round.

======  ==========  ===================  ==========  ===========  ======  ========  =====  ==================
Run     Level       Stage reached        WNS (ps)    TNS (ps)     Hold    Overflow  DRC    Area (um2), util
======  ==========  ===================  ==========  ===========  ======  ========  =====  ==================
r01     all         synthesis            n/a         n/a          n/a     n/a       n/a    191,700 cells     
r02     drain       global placement     -1,414.6    -448,475.8   n/a     n/a       n/a    n/a
r03     bank        detailed placement   -2.0        -2.0         n/a     n/a       n/a    8,776, 52%
r04     drain       detailed placement   -44.6       -3,913.0     n/a     n/a       n/a    4,332, 59%
r05     top         detailed placement   -590.7      -4,176.7     n/a     n/a       n/a    77,642, 79%
r06     bank        global route         -26.0       -222.9       -3.3    10,127    n/a    9,882, 58%
r06     drain       global route         -2.0        -5.9         +5.7    0         n/a    4,834, 64%
r07     bank        global route         n/a         n/a          n/a     30,196    n/a    first round only
r08     top         tree and repair      -351.9      -40,031.4    -16.0   n/a       n/a    78,790, 80%
r09     drain       sign-off run         +0.5        0.0          +3.6    0         238    4,834, 64%
r10     top         tree and repair      -103.4      -18,962.6    +6.0    n/a       n/a    78,404, 80%
r11     bank        sign-off run         -29.4       -403.6       +3.2    385       0      9,763, 58%
r12     drain       sign-off run         -6.4        -19.8        +3.6    0         0      4,797, 64%
r13     top         tree and repair      +1.7        0.0          +6.0    n/a       n/a    trial floorplan
r14     top         tree and repair      -0.2        -0.3         +6.0    n/a       n/a    78,892, 80%
r15     bank        global route         +0.7        0.0          -6.6    22        n/a    9,734, 57%
r16     drain       signed off           +6.7        0.0          +3.9    0         0      4,879, 64%
r17     top         global route failed  +8.2        0.0          -1.4    26,247    n/a    78,901, 80%
r18     bank        sign-off run         +5.6        0.0          +5.6    365       0      7,524, 58%
r18     top         global route         +0.6        0.0          -133.8  0         n/a    16,812 cells
r19     top         sign-off run         -5.1        -25.8        met     0         78     17,344 cells
r20     bank        sign-off run         -6.5        -6.5         +1.2    383       0      9,865, 58%
r20     top         final stage          +6.0        0.0          +5.2    0         2      78,954, 80%
r21     bank        signed off           +6.2        0.0          +0.7    383       0      9,869, 58%
r21     drain       signed off           +6.7        0.0          +3.9    0         0      4,879, 64%
r21     top         final stage          +6.0        0.0          +4.6    0         2      78,978, 80%
======  ==========  ===================  ==========  ===========  ======  ========  =====  ==================

The records are ``r01_first_synthesis.rst`` to
``r21_eco_on_extraction.rst``.
For r19 the DRC column gives the routing violations that the ECO stage's
router left; the sign-off DRC, run on 200 of the die's 1,000 windows,
passed.
