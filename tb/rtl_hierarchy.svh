// Read ahead of dcmb_tb.sv in builds from the RTL, where the bench may look
// inside the block
`define RTL_HIERARCHY
