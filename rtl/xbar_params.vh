// Sizing parameters shared by every level
localparam integer NUM_VC = 2;   // virtual channels per port, 1 to 4
