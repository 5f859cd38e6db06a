level,kind,corner_or_mode,file,origin,method,run,commit,sha256
cdep_tile,gds,,cdep_tile/cdep_tile.gds,build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds,copy,signoff-7,fa19cb8,d4f2c98f63ace85a90aad4c9df86b286d993092fee98a32a33be43338d7ffa94
cdep_tile,lef,,cdep_tile/cdep_tile.lef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_abstract_lef,signoff-7,fa19cb8,687972484228f9ea6af5072e2d664d36f2ec059832794017ef399ea08a5d002f
cdep_tile,liberty,slow,cdep_tile/cdep_tile_slow.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-7,fa19cb8,13dd0744b12ba7b46fdd0fc65eb624cdc94a3079bb6e2a6284264b990ebbf710
cdep_tile,liberty,fast,cdep_tile/cdep_tile_fast.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-7,fa19cb8,09a7ce68764c81c01681cf048063015009c2ce663ec1a6e86a575cc346356e5d
cdep_tile,liberty,typical,cdep_tile/cdep_tile_typical.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-7,fa19cb8,817356017559f75cf133e9b224b40345a195aadf9c561c03ac5d3e9f01fe0290
cdep_tile,netlist,,cdep_tile/cdep_tile.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog without physical-only cells,signoff-7,fa19cb8,6ecc87ccf115a69fc370555908f8d7a2f989e02ef51299243e759682986cd97b
cdep_tile,supply_netlist,,cdep_tile/cdep_tile_supply.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-7,fa19cb8,b94ed558cac885b751d4888b9722ccca71abdfb13eac78323c93f05fd0e7109b
cdep_tile,spef,slow,cdep_tile/cdep_tile_slow.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-7,fa19cb8,da5656be6cdba5e14af126847e3817849ed5f35dc10778c4b1a4d67ff1b17e53
cdep_tile,spef,fast,cdep_tile/cdep_tile_fast.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-7,fa19cb8,ca340c8f67afeca72742bbe4cf5ec8358359ca40667ad8987840ac5897b46e71
cdep_tile,spef,typical,cdep_tile/cdep_tile_typical.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-7,fa19cb8,357076430b92b3bc099702ff3b9c6ab868f1400cd22feeb0ac903c4e86331d52
cdep_tile,sdc,func,cdep_tile/cdep_tile.func.sdc,constraints/cdep_tile.func.sdc,copy,signoff-7,fa19cb8,38a937d7a302eed64cf2c7c5e5446c84bc1019f302cd8c632ba113685d328ceb
cdep_tile,sdc,shift,cdep_tile/cdep_tile.shift.sdc,constraints/cdep_tile.shift.sdc,copy,signoff-7,fa19cb8,9a6db9e959ed085c6932ce63a03ab215242495f06c7af30347f536204411b164
cdep_tile,scan_chains,,cdep_tile/cdep_tile_scan_chains.txt,build/cdep_tile/results/asap7/cdep_tile/base/scan_chains.txt,copy,signoff-7,fa19cb8,d594aa9976196850483279d6cb31e9fa527ec075c87d35364cad0ddc855bc423
cdep_top,gds,,cdep_top/cdep_top.gds,build/cdep_top/results/asap7/cdep_top/base/6_final.gds,copy,top-fix-4,fa19cb8,d05c29765c19fa4e3cca3d3a664f41258b760abab5a88c78b5b5046701286029
cdep_top,lef,,cdep_top/cdep_top.lef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_abstract_lef,top-fix-4,fa19cb8,70bd82097cd773934f8d43e44bbd566ce4b810390e76b42e2f2da1f64a1b33b3
cdep_top,liberty,slow,cdep_top/cdep_top_slow.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,top-fix-4,fa19cb8,e4efe06a64a7b097dda01ae660eaadde04280dd7c6c122eb501a83a19bc4e506
cdep_top,liberty,fast,cdep_top/cdep_top_fast.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,top-fix-4,fa19cb8,4bb8837fe99e83c82843692fe492309c75ee02e54a573f1789e5a95a00cf7481
cdep_top,liberty,typical,cdep_top/cdep_top_typical.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,top-fix-4,fa19cb8,fa2955c2791793fc21282189141907a49be66a3c478bf723ec26c230db7e1420
cdep_top,netlist,,cdep_top/cdep_top.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog without physical-only cells,top-fix-4,fa19cb8,da98f1eab6f5f7b91993a015fb7fd1d28cd3399ed1dcf6ffc43e854d4b0b4e72
cdep_top,supply_netlist,,cdep_top/cdep_top_supply.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog -include_pwr_gnd,top-fix-4,fa19cb8,cdb7f569a8966b29dac6928cec5c0afb616412363d6cc0763a7b7683cad3edc6
cdep_top,spef,slow,cdep_top/cdep_top_slow.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,top-fix-4,fa19cb8,b38e559ad74a47143a56aa423f081e83164b8f922846bfc5acb5ea56b1de30e5
cdep_top,spef,fast,cdep_top/cdep_top_fast.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,top-fix-4,fa19cb8,e8ff05905fafc8277c7151998e0ddba346ce379e67a5d28840fca18373322f7e
cdep_top,spef,typical,cdep_top/cdep_top_typical.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,top-fix-4,fa19cb8,9631d29a80673f1219c6a6ca2f5e40c480111ff7e46159742df1c1d37d16b053
cdep_top,sdc,func,cdep_top/cdep_top.func.sdc,constraints/cdep_top.func.sdc,copy,top-fix-4,fa19cb8,9fc10848c9c4b5d37e55e4cb389251c46a26e69c22007e20c63bc55b6b5f0c8c
cdep_top,sdc,shift,cdep_top/cdep_top.shift.sdc,constraints/cdep_top.shift.sdc,copy,top-fix-4,fa19cb8,c812742dad11654dabb51fa0b01529c314fce5633cd027f1bf0fe6870037376b
cdep_top,scan_chains,,cdep_top/cdep_top_scan_chains.txt,build/cdep_top/results/asap7/cdep_top/base/scan_chains.txt,copy,top-fix-4,fa19cb8,84da8ccc672e3f82695151e0124d40f9b4b0024c19081c5d052372e89ce5dc93
