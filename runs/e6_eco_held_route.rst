ECO stage: touched nets routed with every other net held (run E6)
=================================================================

Run E6 is the ECO stage on R5's routed database, rebuilt from the files of
commit c9b3710 in a build folder of its own on a new machine (synthesis to
detailed route at 8 threads; detailed route 3,514 s). The ECO stage was
flow/eco.tcl of the committed flow with its route step replaced by a held
route:

- the pass's design (repaired, legalized, filled, touched nets without
  wires) is written as DEF;
- a scratch session (``scripts/eco_held_route.tcl``) reads it, turns every
  other routed net into a special net whose wire shapes become special
  boxes, routes the touched nets globally and in detail, and writes its
  database;
- the touched nets' wires are copied back into the stage's database
  (``scripts/eco_copy_wires.tcl``);
- a stop on DRT-1231, or a route that ends with violations, frees the held
  nets at the stopped pin's cell or in the violations and routes again,
  three attempts at most, then routes in the stage's own session.

The two scripts were first run on a small routed design of the platform
(10 of 441 nets routed, 421 held, 0 violations, 6 s; the copied wires
decode to the same opcodes, points and patches as the scratch session's).

Figures of run E6 (eco log and route_1_1/route.log)
----------------------------------------------------

Repair pass 1 matched run E1: 33 misses at the start, 420 cells added,
8 moved or reshaped, 5 moved by legalization, 850 nets touched, 0 clock
nets touched; 3,240 clock-tree cells and 70,680 unchanged cells held in
legalization.

Scratch route, attempt 1: design read in 9 s; 74,410 nets held with
1,407,548 shapes, 30 s; global route 1 s. Detailed route violations by
iteration: 2,649, 439, 338, 84, 64, 71, ... 50 after about 30 minutes, at
a peak of 34.8 GB (the stage's own session held another share of the
48 GB). At iteration 5 the report listed 55 shorts, 7 rechecks,
6 Lef58EolKeepOut and 3 metal-spacing markers, all on M2 and each between
a touched net and a held net, for example::

    violation type: Short
        srcs: net:_28154_ net:net12701
        bbox = (117.1030, 104.2560) - (117.1710, 104.2740) on Layer M2

The run was stopped in its first attempt, so
no held net was freed, no wire was copied back into the ECO database, and
make check-eco-wires was not run on it. The cause of the shorts was not
read further.

Outcome
-------

Not shown to work on the rebuilt database, so the flow's ECO stage stays
as committed (touched nets routed in the stage's own session) and the two
scripts stand outside the flow. Next: let an attempt end, read whether the
shorts sit at held pins' access stubs (whose shapes the held copy may
draw differently) or in crowded M2 where only freeing the neighbour helps,
and measure attempts 2 and 3 with the freed nets; the memory of the two
sessions side by side needs a check on this machine.
