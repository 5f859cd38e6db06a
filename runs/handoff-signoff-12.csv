level,kind,corner_or_mode,file,origin,method,run,commit,sha256
cdep_tile,gds,,cdep_tile/cdep_tile.gds,build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds,copy,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,e1878a01ce883a33b23f4342d989507f3e5adedec18f10db8da2f35afea6d141
cdep_tile,lef,,cdep_tile/cdep_tile.lef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_abstract_lef,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,687972484228f9ea6af5072e2d664d36f2ec059832794017ef399ea08a5d002f
cdep_tile,liberty,slow,cdep_tile/cdep_tile_slow.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,13dd0744b12ba7b46fdd0fc65eb624cdc94a3079bb6e2a6284264b990ebbf710
cdep_tile,liberty,fast,cdep_tile/cdep_tile_fast.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,09a7ce68764c81c01681cf048063015009c2ce663ec1a6e86a575cc346356e5d
cdep_tile,liberty,typical,cdep_tile/cdep_tile_typical.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,817356017559f75cf133e9b224b40345a195aadf9c561c03ac5d3e9f01fe0290
cdep_tile,netlist,,cdep_tile/cdep_tile.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog without physical-only cells,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,6ecc87ccf115a69fc370555908f8d7a2f989e02ef51299243e759682986cd97b
cdep_tile,supply_netlist,,cdep_tile/cdep_tile_supply.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,b94ed558cac885b751d4888b9722ccca71abdfb13eac78323c93f05fd0e7109b
cdep_tile,spef,slow,cdep_tile/cdep_tile_slow.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,1ab455307f9ec45c5d94da004c8522ac347dce7dd7372cc4d697ba7fc084cfdd
cdep_tile,spef,fast,cdep_tile/cdep_tile_fast.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,9861e3a0ada022a3d188d655b777ce3d62e52484bca6d59e3b471a6f956d5c88
cdep_tile,spef,typical,cdep_tile/cdep_tile_typical.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,dde0927c092e80b6da00d1a212cd812ed745fd326a6845dc72c9c99af0ca7cc5
cdep_tile,sdc,func,cdep_tile/cdep_tile.func.sdc,constraints/cdep_tile.func.sdc,copy,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,38a937d7a302eed64cf2c7c5e5446c84bc1019f302cd8c632ba113685d328ceb
cdep_tile,sdc,shift,cdep_tile/cdep_tile.shift.sdc,constraints/cdep_tile.shift.sdc,copy,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,9a6db9e959ed085c6932ce63a03ab215242495f06c7af30347f536204411b164
cdep_tile,scan_chains,,cdep_tile/cdep_tile_scan_chains.txt,build/cdep_tile/results/asap7/cdep_tile/base/scan_chains.txt,copy,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,d594aa9976196850483279d6cb31e9fa527ec075c87d35364cad0ddc855bc423
cdep_top,gds,,cdep_top/cdep_top.gds,build/cdep_top/results/asap7/cdep_top/base/6_final.gds,copy,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,444be1bb1cb122c60453be50d154bd72e8164c66e65d888b4a10edd0ec46b55d
cdep_top,lef,,cdep_top/cdep_top.lef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_abstract_lef,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,70bd82097cd773934f8d43e44bbd566ce4b810390e76b42e2f2da1f64a1b33b3
cdep_top,liberty,slow,cdep_top/cdep_top_slow.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,ea39ccf6140c16e29139bd52cd517e0f60f0272f57d9d0eb9fbd309f2799642c
cdep_top,liberty,fast,cdep_top/cdep_top_fast.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,882ed9b1aac50d8835402b7e8e29d561bd6a92dc2db2ed66f9dca83d891b065c
cdep_top,liberty,typical,cdep_top/cdep_top_typical.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,1f0e8d900979cb8d5717f7c4875380265815051dae71e2259a09e58eac474f37
cdep_top,netlist,,cdep_top/cdep_top.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog without physical-only cells,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,944bd40e4e8de36387cc681e1144c7cf58a99b19fec7dbd4ca5d20f79beaf63f
cdep_top,supply_netlist,,cdep_top/cdep_top_supply.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,4f81a7c37e51ec60b3692e31492ae15254805950f5cdaf2267a825fc2dda78e7
cdep_top,spef,slow,cdep_top/cdep_top_slow.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,eefd2d63da18328a977c62df431b9d12c49ed54e32a0424ef11625391cabb992
cdep_top,spef,fast,cdep_top/cdep_top_fast.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,dd0d23c16e5f6ee45734ee5e6dfd2d0c98c40ec08000e34d77e047b3e04861e4
cdep_top,spef,typical,cdep_top/cdep_top_typical.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,87d2c73e883b36b1d4e326b5787b2d9a40af53a29510dbe60a7cfab2622b8cc3
cdep_top,sdc,func,cdep_top/cdep_top.func.sdc,constraints/cdep_top.func.sdc,copy,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,48373d808ad655637b3d484d049a23ed0b0f0f456d9b77ca967f53a939b4bf6e
cdep_top,sdc,shift,cdep_top/cdep_top.shift.sdc,constraints/cdep_top.shift.sdc,copy,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,2ee85390fdf481fa2475450447667f88ead7eaff568bf68bb52f121738040f71
cdep_top,scan_chains,,cdep_top/cdep_top_scan_chains.txt,build/cdep_top/results/asap7/cdep_top/base/scan_chains.txt,copy,signoff-12,57a82083c1eab98c1056c773a10556c57efb508f,cd99d47ead15b96b5298038b331110c8b6459134e23581abb3ac7a35c948ea05
