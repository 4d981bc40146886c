// candidate count of the ghost filter: 8, 12 or 16 allowed, 8 from the first synthesis
localparam integer GHOST_CANDIDATES = 8;
localparam integer PARTITION_CANDIDATES = GHOST_CANDIDATES / 4;
localparam integer SURVIVOR_ENTRIES = 2 * GHOST_CANDIDATES;

// scan chains declared in the RTL and stitched by the layout flow
localparam integer ROAD_SCAN_CHAINS = 10;
localparam integer TOP_CORE_SCAN_CHAINS = 6;
localparam integer TOP_HCLK_SCAN_CHAINS = 1;
localparam integer SCAN_CHAINS = 4 * ROAD_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_HCLK_SCAN_CHAINS;
