# Ijiraq-IDWT

Ijiraq-IDWT is the inverse 9/7 wavelet and colour reconstruction block of a DCI JPEG 2000 decoder. It takes the decoded code-block coefficients of a 2K or 4K codestream (12-bit XYZ, irreversible 9/7, up to six levels) on four AXI4-Stream ports, stages them in 24 SRAM banks, and reconstructs the pixels in four identical engine partitions that each own a 64-column stripe of a 256-column window. The pixels leave on one 72-bit AXI4-Stream port in their own clock domain. The target is ASAP7 at 1.06 GHz.

The design is in progress: see Status.

## Status

Nothing is signed off yet.

## Test

CI runs this command from the repository root:

    make ci

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, Rumur (for `make model`), and the `signoff` command, which is the project's sign-off.
