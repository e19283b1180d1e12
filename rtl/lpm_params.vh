// Panpipe-LPM sizing and latency

// boundaries per node, 5 to 7
`ifndef LPM_PARAMS_VH
`define LPM_PARAMS_VH

`define LPM_NB 7

// derived node sizes
`define LPM_FANOUT (`LPM_NB + 1)
`define LPM_NODE_BITS (`LPM_NB * 72)

// clock edges from the lk_* driver to the ix_* register
`define LPM_LAT_PIPE 13

// clock edges from the ix_* register to the result table output register
`define LPM_LAT_RT 3

`endif
