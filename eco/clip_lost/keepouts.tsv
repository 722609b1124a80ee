# layer	x_um	y_um	rule that sign-off found broken there, the held net and (routed net)
M3	132.867	62.435	corner spacing to _004056_ (net4813), found on the first routing
M3	132.687	68.106	corner spacing to _006802_ (net4813), found on the first routing
M3	129.483	79.661	corner spacing to _038711_ (eco_lost_read), found on the first routing
M3	132.651	104.047	corner spacing to clknet_leaf_41_clk_root6290_regs (eco_lost_word16), found on the first routing
M2	131.322	110.907	corner spacing to _001354_ (spare_i31_low), found on the first routing
M2	137.874	114.111	corner spacing to net5727 (u_ahb_regs.g_id[1].low), found on the first routing
M3	139.275	114.072	corner spacing to _016091_ (u_ahb_regs.g_id[1].low), found on the second routing
