Runs
====

Each row is one flow run at full size. WNS and TNS are setup at the slow
corner, hold is the hold WNS at the fast corner, and area is the design
area that the stage reports. Records of the runs that decided something
are beside this table.

=====  ======================  =========  ============  ========  =======  =========  ========  ==========  ==================
Run    Commit, L0_ENTRIES      Stage      WNS, ps       TNS, ps   Hold     Overflow   DRC       Area, um2   Record
=====  ======================  =========  ============  ========  =======  =========  ========  ==========  ==================
1      d9af4d9, 64             place      +29.8         0         -10.6    --         --        21,808      ``placement.rst``
2      e0fcfc8, 96             place      -56.8         -197.9    -9.7     --         --        23,914      ``placement.rst``
2      e0fcfc8, 96             cts        +46.3         0         +9.9     --         --        24,826      ``placement.rst``
2      e0fcfc8, 96             groute     +23.1         0         +10.1    0          --        24,958      ``placement.rst``
2      e0fcfc8, 96             route      --            --        --       0          8         --          ``placement.rst``
3      ea12022, 96             place      +61.4         0         -10.7    --         --        24,002      ``placement.rst``
3      ea12022, 96             cts        +4.5          0         +10.0    --         --        24,782      ``placement.rst``
3      6d303bd, 96             route      +29.1         0         +10.1    0          0         24,929      ``signoff.rst``
4      3558545, 96             route      +42.8         0         +10.0    0          0         24,844      ``signoff.rst``
=====  ======================  =========  ============  ========  =======  =========  ========  ==========  ==================

Hold at placement is measured with ideal clocks, before the clock tree's
hold repair.
