# Dado-FHA

Dado-FHA is a fronthaul occupancy analyzer for eight O-RAN split-7.2 ports, built on the ASAP7 kit with a
1.47456 GHz core clock. Eight hardened port partitions (`fha_port`) parse and correlate each port's traffic, and
the top (`fha_top`) compares their records with the C-plane allocation and streams one verdict per resource block.

The tests that CI runs:

    make ci

The tools that run each step, and their versions, are listed in tools/README.rst.
