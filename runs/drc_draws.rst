DRC on more windows (part-drc-s2 to part-drc-s9, top-drc-s2)
============================================================

Sign-off runs the kit's deck on 36 of the partition's 133 layout windows,
drawn at random, and ``--seed`` draws another sample. The whole run
part-full-6 passed on its draw. To widen what the deck has seen, the drc
check alone was run on the same layout (part-20 and its GDS) with seeds 2 to
9, each with its own output folder::

    signoff run signoff/rm_part.toml --only drc --seed N -j 4 --out build/so-part-drc-sN

Each run is PARTIAL by design (one check) and is no sign-off.

Results
-------

Every draw passed: 0 violations of the judged rules, and 0 wires, vias,
pins or cells of the database missing from the GDS. Each draw also
reported between 25,980 and 27,841 markers in the 12 rules that sign-off
does not judge because stock blocks break them too.

``scripts/drc_windows.py`` names each window that a run kept by the centre
of its fin shapes, rounded to 4 um, and counts how many new windows each
draw added. Output on part-full-6 and the eight draws:

.. code-block:: text

    run                                      windows no fin   new  union
    build/signoff/rm_part                         36      0    36     36
    build/so-part-drc-s2                          36      0    18     54
    build/so-part-drc-s3                          36      0    12     66
    build/so-part-drc-s4                          36      0     2     68
    build/so-part-drc-s5                          36      0     6     74
    build/so-part-drc-s6                          36      0     4     78
    build/so-part-drc-s7                          36      0     2     80
    build/so-part-drc-s8                          36      0     1     81
    build/so-part-drc-s9                          36      0     1     82
    distinct windows with cells: 82

So nine draws ran the deck on about 82 distinct windows, all clean. The
count is approximate: two windows whose fin centres round to the same
point count once. No draw held a window without fin, and the last four
draws added one to four windows each, so the sampler seems to draw only
from the windows that hold cells; the windows that lie wholly over the
black-box macros may never be drawn. That was not confirmed, since the run
folders do not list the windows. The deck has still not run on the whole
layout at once.

The script was seen to fail on a folder without windows and on a window
file that is not a GDS.

The top
-------

The top's drc check takes about an hour a draw at 10 cores, so one more
draw was run on the same layout (top-24 with part-20), against the default
draw of the release run top-rel-1::

    signoff run signoff/olivine_rm.toml --only drc --seed 2 -j 10 --out build/so-top-drc-s2

It passed: 0 violations of the judged rules, nothing of the database
missing from the GDS, and 93,557 markers in the 14 rules that sign-off does
not judge. Counted in the same way:

.. code-block:: text

    run                                      windows no fin   new  union
    (release run top-rel-1)                      249      0   249    249
    build/so-top-drc-s2                          249      0   108    357
    distinct windows with cells: 357

So two draws ran the deck on about 357 of the top's 1,245 windows, all
clean. The release run's folder lay outside this build folder, so its path
is shortened in the table. A third draw was not run, for lack of time.
