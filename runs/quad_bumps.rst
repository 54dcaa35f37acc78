Quad bump pattern
=================

The pattern that the quad's static drop was signed off with (build of
1bc0dd9) had 16 um pads, 36 a rail, VDD at (28.2 + 43.2i, 28.2 + 43.2j) um and
VSS at (47.2 + 43.2i, 47.2 + 43.2j) um. The nearest VDD and VSS pads stood
26.9 um apart, centre to centre, and only 3 um apart edge to edge. No
micro-bump rule allows that, so the drop of 1.27% (VDD) and 1.19% (VSS) rested
on bumps that cannot be built.

Rule and pattern
----------------

We took a rule of 20 um pads at least 40 um apart, centre to centre, which
micro-bump processes offer. Quads abut in the chip, so the rule must also
hold between bumps of neighbouring quads, which keeps every centre at least
20 um from the quad's edge. Bumps must also sit on an M9 strap of their own
rail, whose pairs come every 7.2 um, so a regular grid of pitch 40 um is not
possible. The smallest pitch on the straps is 43.2 um (six pairs).

* A square grid of 43.2 um with the rails as a checkerboard fits 6 by 6
  bumps inside the 20 um margins, 18 a rail.
* Rows 36 um apart, a bump every 43.2 um in each row alternating between the
  rails, every other row shifted by 21.6 um, fit 7 rows of 6, 21 a rail. The
  shifted neighbours stand 19.0 um apart in x (the rails' straps are 2.6 um
  apart), so 36 um between rows keeps them 40.7 um apart.

We took the second, with the first row at y = 34.8 um and the first VDD bump
at x = 28.2 um, which centres the array on the die. The least spacing is
40.6 um. A 20 um pad covers three straps of its rail, and the sign-off
configuration feeds each of them at five points 3.6 um apart under the pad
(315 points a rail). The old configuration fed one strap a bump.

``scripts/bump_sources.py`` writes the points and checks the rule, also
across the edges. With ``--row-pitch 30`` it stops with "bumps 35.51 um
apart, under the rule's 40.0 um".

Result
------

Sign-off's ir check on the trial build centre-i (flow of c0d89a7, bumps of
599ac1b) and on the release build (runs/release.rst):

.. list-table::
   :header-rows: 1

   * - Pattern
     - Bumps a rail
     - VDD drop
     - VSS drop
   * - 16 um pads, 3 um apart (1bc0dd9)
     - 36
     - 1.27%
     - 1.19%
   * - 20 um pads, 40 um rule (centre-i)
     - 21
     - 1.63%
     - 1.13%
   * - 20 um pads, 40 um rule (release build)
     - 21
     - 1.38%
     - 1.11%

Both rails stay under the quad's 2%, so the grid stays as it is. With 40%
fewer bumps the drop of VDD rose by a third on the trial build and by a
tenth on the release build (the two layouts place the spine differently), and
the wider pads held VSS level. The drop left to the chip above the bumps is unchanged.

Not checked: the bump pads themselves (no layer above M9 is drawn, and no
bump or pad rule is in the kit), current per bump, and electromigration.
