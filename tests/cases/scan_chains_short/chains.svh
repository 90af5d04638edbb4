// Scan chain table, bad input: the hclk chain is missing
localparam int CHAINS = 39;
localparam int CHAIN_LENGTH [CHAINS] = '{430, 430, 429, 430, 429, 430, 429, 430, 429, 430, 429, 432, 427, 430, 429, 430, 429, 430, 429, 436, 423, 430, 429, 430, 429, 430, 429, 430, 429, 430, 429, 430, 429, 430, 429, 430, 429, 430, 429};
localparam bit CHAIN_INVERTED [CHAINS] = '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
