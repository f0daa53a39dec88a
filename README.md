# Zither-SER

Zither-SER is the shader execution reordering unit of a GPU streaming
multiprocessor. It takes ray-traced threads as a 12-bit hit-shader key and an
11-bit register pointer, eight a cycle, and regroups them so that equal keys
fill consecutive lanes of the same warp. It sends out warp descriptors and
answers the operand collectors' lookups of a warp's 32 pointers. The unit is
built on ASAP7 at 800 MHz as a top level, `zither_ser`, with eight instances
of the hardened partition `ser_bank`, around an L-shaped outline.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

STATUS

## Test command

    make ci

`.ci/run` installs what is missing and runs it.

## Tools

The project needs the tools installed on an ASAP7 chip machine: `signoff`
(the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
