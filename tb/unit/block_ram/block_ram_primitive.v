// The DP16KD branch of block_ram under another name, beside the behavioural one.
`define SYNTHESIS
`define BLOCK_RAM_NAME block_ram_primitive
`include "rtl/common/block_ram.v"
`undef BLOCK_RAM_NAME
`undef SYNTHESIS
