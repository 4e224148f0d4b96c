West port registers on a branch of their own
============================================

On the final top of 546bfa0 the soft-bit bus inputs miss setup at SS and hold
at FF, and sign-off's timing sessions read -39.7 ps and -8.3 ps. We read the
clock arrival of every register against the registers' mean, midway between
early and late as sign-off takes it, with a probe session on the final
database and its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - bus inputs' first registers (961), median
     - -21.4
     - -0.5
   * - the same, earliest
     - -39.4
     - -10.5
   * - bus outputs' last registers (961), median
     - -17.2
     - -13.8
   * - mean of the 12,477 registers
     - 652.8
     - 378.7

The bus inputs' first registers sit against the west pins, about 290 um from
the root of the tree at the die centre. Their branch carries long wires, whose
delay is the same at both corners while the cells' delay halves from SS to FF,
so the branch runs 1.57 times faster at FF where the mean runs 1.72 times
faster. The registers therefore come early at SS, which costs the inputs'
setup, and at the mean at FF, which gives their hold nothing. At the tree step
(placement parasitics) the same branch read -5.0 and +11.2 ps, so routing
moved them a further 16 ps early at SS. Their data paths are mostly hold
buffers, whose delay is 2.44 times as long at SS as at FF, so each picosecond
of hold at FF costs 2.44 ps of setup at SS. Some of the registers are also
more than 30 ps from the mean at SS, which the clock check of sign-off
bounds.

Trial
-----

``flow/kakisa_wsu/cts_post.tcl`` was changed in a scratch build, from the same
placement, so that the run buffers of the port registers within 40 um of the
west edge (969 registers behind 148 buffers) hang on a chain of
``BUFx6f_ASAP7_75t_L`` stages from the clock pin's own net, through ten
``BUFx12f`` distribution buffers, and that each lane's clock pin gets a
``BUFx16f`` (27 to 31 ps later at SS) to bring the capture inputs to the mean.
Cells with short wires between them scale with the corner as the mean does, so
a chain long enough to meet the mean at SS leaves the registers before it at
FF, where hold gains.

.. list-table::
   :header-rows: 1

   * - Figure
     - 546bfa0
     - 34 stages
     - 31 stages
     - 32 stages, valid on the tree
   * - West registers in the tree step, SS / FF (ps)
     - -5.0 / +11.2
     - +18.4 / -2.4
     - -22.6 / -25.0
     - -8.8 / -17.1
   * - West registers after routing, SS / FF (ps)
     - -21.4 / -0.5
     - +45.0 / +10.8
     - not read
     - not read
   * - Hold buffers in the tree step's second repair
     - 5,052
     - 4,181
     - 6,148
     - 3,929
   * - Setup / hold after the routed repair, SS (ps)
     - -51.4 / +15.0
     - -158.1 / +4.4
     - -78.0 / -12.4
     - -161.3 / -9.1
   * - Final setup SS / FF, hold SS / FF (ps)
     - -33.3 / +107.2, +14.9 / -8.5
     - -73.1 / +113.3, +2.1 / -2.4
     - stopped
     - stopped
   * - Setup misses in the final stage report
     - 192 bus inputs among others
     - 34: 11 bus stage 1 to stage 2, 8 stage-2 gate enables, 9 library
       macro write data, 6 prefetch buffer data
     - stopped
     - stopped

With 34 stages no bus input and no capture input missed setup in the flow's
final report, and the bus inputs' hold misses fell to 26 (worst -2.4 ps at
FF). The registers came 45 ps after the mean at SS, though, well past the
flow's estimate of 18.4 ps, so the spans from stage 1 to stage 2 and from the
stage-1 valid register to the stage-2 clock gates lost that time (-73.1 ps),
and three pins ended over the slew limit at SS (336.8 ps). The routed timing
repair inserted 1,815 hold buffers in its first round. Fifteen library
write-data and prefetch-buffer endpoints missed at the end, against two
write-data pins on 546bfa0, and we did not trace why.

With 31 stages the routed repair left setup misses in the MBIST block
(``u_bist.library_miss[1]``, -71.6 ps), setup misses at FF and hold misses on
the AHB block's scan inputs (-20.7 ps), and the last ECO stage stopped when
extraction refused 60 shorts. The run was not continued.

The third trial took 32 stages and left the run buffer of the stage-1 valid
register on the tree, so that the stage-2 gate enables keep their earlier
launch. The routed database read -161.6 ps of setup and 270 pins at or over a
limit before the repair, which left -161.3 ps at SS and -18.6 ps of hold on
the same AHB scan input as the second trial. It was stopped there.

What failed or went unchecked
-----------------------------

- No trial gave a layout to keep. The flow's estimate of the branch at the
  tree step was 27 ps early at SS against routing in the first trial, and two
  or three stages fewer changed paths far from the bus in the second and
  third (the MBIST block, an AHB scan input), so the chain's length was not
  settled in the time. The cause of those far misses was not found.
- The first trial's figures after routing come from the probe session, not
  from sign-off; no sign-off check ran on any trial.
- The change is not in the flow, whose layout and figures stay those of
  546bfa0. ``runs/kakisa_wsu_west_branch.patch`` holds the third trial's
  change against 546bfa0 (a fixed ``WEST_BRANCH_STAGES`` and
  ``WEST_BRANCH_EXCLUDE``). The second trial had no exclusion, and the first set
  its 34 stages by a loop towards +12 ps at the tree step, with the chain
  placed 4 um inside the pin rather than 20 um.
- Not tried: a chain of mixed threshold voltages, which would set the FF
  arrival apart from the SS one, and a chain length set from a routed
  estimate of the branch.
