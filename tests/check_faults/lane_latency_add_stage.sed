s/^\( *localparam int ADD_STAGES\) = 3;/\1 = 4;/
