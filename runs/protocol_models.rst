Protocol models cut to the time limit
=====================================

The library pipeline model ran past the 300 s limit of ``make model`` on one
thread once the shared library data bus and the arbiter's write bubble were
added to it. We measured both models before and after the cut with the
checkers built for one and for two threads, pinned to cores 13 and 14 of this
machine with nothing else on them:

.. code-block:: sh

   taskset -c 13,14 make model THREADS=1 MODEL_DIR=/var/cache/kakisa/model3/final_t1
   taskset -c 13,14 make model THREADS=2 MODEL_DIR=/var/cache/kakisa/model3/final_t2
   taskset -c 13,14 make -j2 model-mutants THREADS=1 MODEL_DIR=/var/cache/kakisa/model3/mutants_final

The "before" runs are of 59efca2 with ``MODEL_SECONDS=1500``, so that the
pipeline model could finish. The one-thread "before" run had both models
running at once, one on each core.

Cause
-----

The search itself was not the problem. Rumur proves a liveness property after
the search, in passes that fire every rule of every state again, and for the
pipeline model that pass took 232 of 345 s on one thread and 240 of 297 s on
two. Nearly no state is proved during the search::

   trying to prove remaining liveness constraints...
            1010009 constraints remaining

The clock rule enumerates a choice for each lane in every cycle, and most of
those choices were ignored by a lane that had nothing to do, so the same
successor was fired up to nine times. The state itself carried fields that no
later step read, such as a buffer's slot tag after its restore was loaded and
the last writer of a source long after its order had been checked.

Fix
---

* Lane choices that the lane ignores are no longer enumerated. On the old
  model this alone kept 1,017,468 states and cut the rules fired from
  8,169,984 to 2,485,520, and the run from 345 s to 151 s.
* Idle fields are undefined or held at one value (see ``formal/README.rst``
  for the list), and the last writer of a source is checked and then forgotten
  once no write to it is pending. The messages model lost two fields that
  nothing read and the top's view of the waiting flag outside ``HELD``.
* No behaviour was dropped, and the sizes at which requests collide (two
  lanes, two sources, one host, two slots, and the same strobe and host
  command budgets) are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Threads
     - Before (59efca2)
     - After (8914a64)
   * - messages
     - 1
     - 5,933,059 states, 31,197,870 rules, 204 s
     - 1,603,905 states, 8,213,694 rules, 56 s
   * - messages
     - 2
     - 5,933,059 states, 168 s
     - 1,603,905 states, 38 s
   * - pipeline
     - 1
     - 1,017,468 states, 8,169,984 rules, 345 s (past the limit)
     - 492,821 states, 1,210,267 rules, 83 s
   * - pipeline
     - 2
     - 1,017,468 states, 297 s
     - 492,821 states, 67 s

Both models report ``No error found`` after the cut. The whole ``make model``
took 151 s on one thread and 115 s on two, builds included.

Deadlock
--------

``mk/model.mk`` builds the checkers with ``--deadlock-detection off``. We
built both models with rumur's detection on to see why. The messages model
with ``stuck`` and the pipeline model with ``stuttering`` each stopped with
``deadlock`` on the quiet state at the end of a run (strobes and host commands
used up, buffers ``FULL``, lanes idle), after 1,576,193 and 251,846 states.
That state is the expected end, so the detection stays off, and deadlock is
checked by the liveness property ``everything drains``. To see that property
fail we added the switch ``ACK_EVERY_RESTORE`` to both models. Cleared, a lane
ignores a late resend and the models stop::

   liveness property "everything drains" violated:

Mutants
-------

``make model-mutants`` clears one switch at a time and requires the run to
stop on the matching property. At 8914a64 all eleven stopped as they must, in
2 min 34 s with two at a time. The target itself fails when a mutant stops on another
property or when a switch is missing, which we saw once each with
``OLDEST_FIRST`` given the wrong property and with a switch name that does not
exist.

Not checked
-----------

The models still leave out what ``formal/README.rst`` lists, among them lane
enable, reset and MBIST, and runs longer than their strobe and host command
budgets. Run times were measured on this machine only.
