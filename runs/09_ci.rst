CI from a clean copy
====================

``make ci`` runs the landing checks in a fixed order and keeps going after a failure, so that one
run reports every check. It ends with one line per check and the count:

.. code-block:: text

   PASS model 1 s
   PASS unit 69 s
   PASS bench 71 s
   PASS place 864 s
   PASS early 89 s
   PASS test 45 s
   6 passed, 0 failed

The checks are the model's tests, the unit testbenches (``make -j 4 unit``), ``signoff run
--only lock,design,bench``, ``make place`` (synthesis through global placement, then the placement,
floorplan and withdrawn-macro checks), ``signoff run --early`` on the placed database and ``make
test``, which shows each project check failing on its bad case. A signoff verdict of OPEN or
PARTIAL counts as a pass, because the command exits 0 on it.

The run was made on a copy of the repository's files (tracked and new ones, no ``build``) beside a
copy of the locked limits, through the landing script, with an empty ``HOME``, a bare environment
(only ``PATH`` and the Python root) and its processes held to eight cores. ``build`` was created as
a plain folder. It took 19 minutes of wall time, of which 14.4 were ``make place``. The setup repair
of run 08 and two timing reports shared the cores during its last few minutes.

Both signoff runs ended with SIGNOFF PARTIAL. The early run passed lock, placement (taps),
constrained, exceptions and sdc. ``check_floorplan`` on the placed database:

.. code-block:: text

   check_floorplan: die 293.22 x 146.61 um, cells 13850.4 um2, macros 7022.4 um2, utilization 51.9%
   check_floorplan: 69 movable cells have their centre on a macro, 718 lie in the macro channels
   check_floorplan: 14832 scan flops, chain lengths [979, 979, 978, 979, ..., 978, 979, 979, 150]
   check_floorplan: passed

The chain check now holds chains 0 to 14 to the 10% balance and requires chain 15 to hold every
``hclk`` flop and nothing else. It finds each flop's clock port by tracing the clock pin back
through buffers and clock gates. The bad case still fails, on the cut chain among others.

Mutants and coverage are not part of this target yet.

From commit 5ae728f on, ``ci-bench`` also runs the mutant and coverage checks. A clean clone of that
commit through ``.ci/run`` with an empty ``HOME`` and the same bare environment passed in 26 minutes:

.. code-block:: text

   PASS model 1 s
   PASS unit 58 s
   PASS bench 320 s
   PASS place 1000 s
   PASS early 108 s
   PASS test 65 s
   6 passed, 0 failed
