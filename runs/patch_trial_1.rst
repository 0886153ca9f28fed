Patch stage trials and the rebuild on a new machine
===================================================

The build folder was lost with the machine that held it, so the flow is being rebuilt from an empty build folder
(``rebuild_1``), with the stage scripts of every stage up to the top's finish unchanged since commit 59d0f58. The
patch stage (``flow/openroad/patch_top.tcl``, ``flow/openroad/patch_wires.tcl``, ``flow/openroad/patch_top.sh``)
was written meanwhile, for the three misses that ``top_eco_5`` left, and tried on what the rebuild had made so
far. It is not on the flow's path: the finish stage still reads the ECO's database.

Rebuild so far (``rebuild_1``)
------------------------------

``make -j2 dim-finish dim-abstract top-synth`` from an empty build folder on the new machine (15 cores at
2.0 GHz), four threads for the partition's tree, routing and ECO as before. Stage times: partition synthesis
55 s, floorplan 16 s, power grid 40 s, placement 572 s (the top's synthesis ran beside it), clock tree 268 s.
The partition's detailed route ended with 0 violations after pass 6; its seven passes took 43, 57, 48, 28, 4, 1 and
0.4 minutes, violations after each 16,483, 4,093, 3,368, 153, 17, 1 and 0 (the route stage 11,957 s in all). The
ECO took 5,799 s, the finish 40 s, the final reports 82 and 75 s and the three views 62, 55 and 56 s.

The rebuilt partition matches ``dim_route_6``: its final report reads setup WNS +5.81 ps at SS and hold WNS
+3.77 ps at FF, and ``signoff run signoff/mlse_dim.toml --record -j 4`` from the main checkout (45 minutes)::

    SIGNOFF PASS mlse_dim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the same 19 figures to ``runs/signoff.csv`` as ``dim_route_6`` had, byte for byte (wire length
317,100 um, power 84.175 mW, setup +5.808 ps, hold +3.772 ps). The top's synthesis, floorplan, power grid
(143 s), placement (1,628 s) and clock tree (925 s and two one-corner hold sessions of 48 and 32 s) followed;
its routing stage was running when this record was written. The top's routing stages and ECO that followed
are recorded in ``runs/top_eco_6.rst`` (``top_route_9``, ``top_eco_6``).

What the patch stage does
-------------------------

On the ECO's database, in one-corner sessions: an extraction; an edit at SS that gives the driver of every pin
above 92% of the 320 ps slew limit a stronger cell of the same function (where setup and hold at SS through it
keep 20 ps), moves each port register more than 43 ps from the mean clock arrival to the leaf of the same clock
source within 15 um whose nearest sinks arrive nearest the mean, and lists the nets of the ECO route's markers
and those within 1 um of them; two hold guards at FF (functional and shift) that list the changed cells left
under 1 ps of hold, for the edit to run again without them; and then rounds of route and splice. A round routes
the listed nets in a session that reads the edited database from its DEF and holds every other net's wires as
special wiring, writes their new wires as text, and a second session puts them into the edited database,
checks that every terminal of each routed net is joined by its wire, that no wire below M7 crosses a macro and
that no antenna fails, and runs the router's checker on boxes around every routed net and changed cell. A
marker there that names a routed net or a changed cell is the round's own, and the nets held beside it join the
next round; at most four rounds, the one with the fewest own markers taken.

Trials
------

All trials ran from scratch copies, none of them committed; each found faults that the committed scripts now
handle.

- The flow scripts' example design (gcd), routed by the flow scripts: five nets routed again with the rest held
  and spliced back; the checker found 6 markers against 5 in the design as routed, one of them a corner spacing
  between a routed net and a held one that the route session's router had not reported. Routed from the
  database rather than its DEF, the router crashed in its last step, writing pin access points
  (``drt::io::Writer::updateDbAccessPoints``); with ``-no_pin_access`` it did not crash, but a resized cell's
  pins had no access and the guides did not reach them (DRT-0218). The route session therefore reads the DEF.
  The same design with the stage's limits turned down (slew target 20%, port skew target 0 ps) ran every session
  and four rounds; it found that slack and period are read in ps and not in seconds, that names must be compared
  without their escapes between the database, its DEF and the checker's report, that a non-default wire rule
  and a leaf net left with one terminal must be carried through the splice, and that a round with no net must be
  skipped.
- The partition's routed database before its ECO (``rebuild_1``), through a copy of the stage's script with the
  partition's libraries and SDC: 11 pins above 294 ps at SS on four nets, two of them driven by cells, which
  were resized (AO21x1 to AO21x2, AND3x1 to AND3x4), and two by registers, which were left; 16 port registers
  43.2 to 46.2 ps from the mean (the partition's limit is 47.1 ps), all moved at first. The hold guard at FF then read 4 of the 16 short (down to -4.8 ps, on the old parasitics
  of their new leaf, which put the moved pin at the leaf's driver); leaving those out left others short, since
  a moved register and the one it feeds had moved together. The fourth attempt passed both guards with 2 cells
  resized and 10 registers moved (worst hold on their pins 11.5 ps at FF), and 12 nets to route. The route
  session held 38,776 nets (836,702 shapes), its router went from 125 violations after pass 0 to none, and the
  session took 7 minutes on four threads. The splice then failed the copy's macro check, since the partition's
  table macro obstructs only M1 to M4 and the routes pass over it on M5 and M6 as the partition's own do; with
  the check held to M1 to M4 in the copy, the checker found 247 markers in the one merged box around the routed
  nets, 14 of them naming a routed net: spacing, end-of-line and corner spacing on M2 to M4 between a routed net
  and a held one, none of which the route session's router had reported. The second round routed 511 nets, and
  its router went from 3,541 violations after pass 0 to none after pass 13, in 46 minutes on four threads; its
  splice session's checker, on one box around all 511 nets, found 829 markers there, 248 of them naming a
  routed net, most of them corner spacing on M2 and M3. Both rounds routed with the held nets' patches left out
  (below).

Two faults were found after these trials. The wire path iterator gives no patch (a wire's RECT op), so the
held nets went into the route sessions above without their patches, and a routed net could be laid against a
patch that the router did not see; the stage now takes each patch from the wire decoder. And the router's
checker finds markers on layouts that the router left clean: 5 on the example design as routed, whose router
ended with none, and 233 in the partition trial's box that name no routed net. A marker of the checker that
names a routed net is therefore not yet proof of a fault of the patch, and each round now ends in a judge
session that runs the checker on the same boxes of the ECO's database and counts as the patch's own only the
markers with no marker of the same rule and layer overlapping them there. On the example design with the
stage's limits turned down (8 nets at first), the rounds then left 6, 15 and 0 markers of their own, the
third round routing 381 nets; the box held 5 markers in the design as routed.

What this shows
---------------

The mechanics hold at the partition's size: the edit, the guards and their loop, the route with 38,776 nets
held, the text carried back and the checks. The patch's first round left markers against held nets that only
the checker found, some of them perhaps at held nets' patches, which the route did not see then; which of them
are faults and which the checker's own (it finds markers on layouts that the router left clean) is not settled,
and neither is whether later rounds clear them. Until a trial on the top's ECO database closes its misses, the
stage stays off the flow's path, and ``make top-finish`` rebuilds ``top_eco_5``.
