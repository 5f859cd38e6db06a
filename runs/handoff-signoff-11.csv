level,kind,corner_or_mode,file,origin,method,run,commit,sha256
cdep_tile,gds,,cdep_tile/cdep_tile.gds,build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds,copy,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,e1878a01ce883a33b23f4342d989507f3e5adedec18f10db8da2f35afea6d141
cdep_tile,lef,,cdep_tile/cdep_tile.lef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_abstract_lef,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,687972484228f9ea6af5072e2d664d36f2ec059832794017ef399ea08a5d002f
cdep_tile,liberty,slow,cdep_tile/cdep_tile_slow.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,13dd0744b12ba7b46fdd0fc65eb624cdc94a3079bb6e2a6284264b990ebbf710
cdep_tile,liberty,fast,cdep_tile/cdep_tile_fast.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,09a7ce68764c81c01681cf048063015009c2ce663ec1a6e86a575cc346356e5d
cdep_tile,liberty,typical,cdep_tile/cdep_tile_typical.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,817356017559f75cf133e9b224b40345a195aadf9c561c03ac5d3e9f01fe0290
cdep_tile,netlist,,cdep_tile/cdep_tile.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog without physical-only cells,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,6ecc87ccf115a69fc370555908f8d7a2f989e02ef51299243e759682986cd97b
cdep_tile,supply_netlist,,cdep_tile/cdep_tile_supply.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,b94ed558cac885b751d4888b9722ccca71abdfb13eac78323c93f05fd0e7109b
cdep_tile,spef,slow,cdep_tile/cdep_tile_slow.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,c3c6a985fc8bf16e22af86f2185a0511c3339095276ce8de3999598911cf6b6f
cdep_tile,spef,fast,cdep_tile/cdep_tile_fast.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,43c5e14fb76808cbcd0f15cf6eb6bebfae4e18969a2716fcd6ca9e97a519bbad
cdep_tile,spef,typical,cdep_tile/cdep_tile_typical.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,6999351958b9e49b774da8e58befc62b9f89c676401c8c086dfd6216136db68b
cdep_tile,sdc,func,cdep_tile/cdep_tile.func.sdc,constraints/cdep_tile.func.sdc,copy,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,38a937d7a302eed64cf2c7c5e5446c84bc1019f302cd8c632ba113685d328ceb
cdep_tile,sdc,shift,cdep_tile/cdep_tile.shift.sdc,constraints/cdep_tile.shift.sdc,copy,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,9a6db9e959ed085c6932ce63a03ab215242495f06c7af30347f536204411b164
cdep_tile,scan_chains,,cdep_tile/cdep_tile_scan_chains.txt,build/cdep_tile/results/asap7/cdep_tile/base/scan_chains.txt,copy,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,d594aa9976196850483279d6cb31e9fa527ec075c87d35364cad0ddc855bc423
cdep_top,gds,,cdep_top/cdep_top.gds,build/cdep_top/results/asap7/cdep_top/base/6_final.gds,copy,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,6f43cb1bab5b3158fa1b1154947ede9b71d2714a6ce6223b618eedabed2c23dd
cdep_top,lef,,cdep_top/cdep_top.lef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_abstract_lef,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,70bd82097cd773934f8d43e44bbd566ce4b810390e76b42e2f2da1f64a1b33b3
cdep_top,liberty,slow,cdep_top/cdep_top_slow.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,bf02ae470119bb94aec50e1ea4e807742694b9957d557089302f6370644e72c8
cdep_top,liberty,fast,cdep_top/cdep_top_fast.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,8fc2d75601f351d7c68d6cddb2de41c69011c4088e885cbc2956ea8d989fcfd4
cdep_top,liberty,typical,cdep_top/cdep_top_typical.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,b59e97edc04e934354baee75a8f07fccfe6b2860ff2e09ca4631707f6ecab6e0
cdep_top,netlist,,cdep_top/cdep_top.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog without physical-only cells,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,3d7d58111422ed8e2fd9420e5bc1b83374a5d98dd5f3dd18d539a8c043f14c31
cdep_top,supply_netlist,,cdep_top/cdep_top_supply.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,adc9df1dbc38d81c4635a79fd4ac472b85dfbb17ad1b5f5ad5d0e72db803bda6
cdep_top,spef,slow,cdep_top/cdep_top_slow.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,cdf10e9d116ae51e4957261a9e07e7acd2d0c72a286c67bf1330138eb736d94b
cdep_top,spef,fast,cdep_top/cdep_top_fast.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,afbaa788f1a964cd1bae79503842358e7c78fc0950008bd0132401710f173726
cdep_top,spef,typical,cdep_top/cdep_top_typical.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,bbd286bf9de8d7680b69ba164692df35ee471d57c999b9c20ae9a49cde78cd3e
cdep_top,sdc,func,cdep_top/cdep_top.func.sdc,constraints/cdep_top.func.sdc,copy,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,9fc10848c9c4b5d37e55e4cb389251c46a26e69c22007e20c63bc55b6b5f0c8c
cdep_top,sdc,shift,cdep_top/cdep_top.shift.sdc,constraints/cdep_top.shift.sdc,copy,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,c812742dad11654dabb51fa0b01529c314fce5633cd027f1bf0fe6870037376b
cdep_top,scan_chains,,cdep_top/cdep_top_scan_chains.txt,build/cdep_top/results/asap7/cdep_top/base/scan_chains.txt,copy,signoff-11,1af802d74e67352b726eb2289860232f0621fdb6,cd99d47ead15b96b5298038b331110c8b6459134e23581abb3ac7a35c948ea05
