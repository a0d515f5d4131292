# Brockville-ECC

Brockville-ECC is the HBM4 return-path error correction and reorder engine of an AI accelerator, in ASAP7 at 1.0 GHz. It takes raw RS(36,32) codewords from four memory controllers on its south edge, corrects up to two symbol errors in each, merges the memory's on-die severity code into a status, and hands the corrected 32-byte granules to the fabric on its north edge in tag order, two per cycle per channel (256 GB/s for the block). Four identical hardened partitions (`ecc_channel`, one per HBM4 channel of two pseudo-channels) sit in a row under the top (`brockville_ecc`), which holds the pin registers, a 32-bit AXI4-Lite register file, counters, a 256-record error log and memory BIST.

PICTURE

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst) (ports, registers and every outcome that verification checks). The review of the plan is [doc/design_review.rst](doc/design_review.rst), the protocol models are in [doc/protocol.rst](doc/protocol.rst), the test plan in [doc/verification.rst](doc/verification.rst), and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

TABLE

## Building and testing

The project needs the installed `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS at every level counts as signed off. It also needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read in place. The protocol models need rumur (Debian package `rumur`).

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests and the check that the committed vectors are current, the decoder's unit bench, `signoff run --only lock,design,bench,mutants` at both levels, the flow through global placement of the partition with its constraint checks, `signoff run --early` at both levels, and the floorplan and scan check.

| target | what it does |
|---|---|
| `make` | both levels through placement, and the partition's views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own checks |
| `make model` | the Murphi models of the credit protocol and the release pipeline (outside CI, about 4 minutes) |
| `make test` | the landing checks above |

`build/` may be a link to a folder elsewhere; stages rerun when the content of their inputs changes.
