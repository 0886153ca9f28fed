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
0.4 minutes, violations after each 16,483, 4,093, 3,368, 153, 17, 1 and 0. The partition's ECO was still
running when this record was written; the top's stages wait for the partition's views. Nothing of the rebuild
has been compared with ``dim_route_6`` yet beyond the route's final count (0 markers in both).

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
  and a held one, none of which the route session's router had reported. The next round would have routed 511
  nets; it was not run.

What this shows
---------------

The mechanics hold at the partition's size: the edit, the guards and their loop, the route with 38,776 nets
held, the text carried back and the checks. The router does not hold a routed net to every rule against the held
special wiring (end of line, corner spacing), so the patch's first round leaves markers against held nets that
only the checker finds; whether further rounds clear them, or the checker's box finds false markers at its
tile edges as sign-off's own use of it allows for, was not tried. Until a trial on the top's ECO database
closes its misses, the stage stays off the flow's path, and ``make top-finish`` rebuilds ``top_eco_5``.
