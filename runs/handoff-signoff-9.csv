level,kind,corner_or_mode,file,origin,method,run,commit,sha256
cdep_tile,gds,,cdep_tile/cdep_tile.gds,build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds,copy,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,69e4ea3ebe131e4c9c547f0c7ef1696ea78abcd31e4390471df6767100153c8f
cdep_tile,lef,,cdep_tile/cdep_tile.lef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_abstract_lef,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,687972484228f9ea6af5072e2d664d36f2ec059832794017ef399ea08a5d002f
cdep_tile,liberty,slow,cdep_tile/cdep_tile_slow.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,13dd0744b12ba7b46fdd0fc65eb624cdc94a3079bb6e2a6284264b990ebbf710
cdep_tile,liberty,fast,cdep_tile/cdep_tile_fast.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,09a7ce68764c81c01681cf048063015009c2ce663ec1a6e86a575cc346356e5d
cdep_tile,liberty,typical,cdep_tile/cdep_tile_typical.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,817356017559f75cf133e9b224b40345a195aadf9c561c03ac5d3e9f01fe0290
cdep_tile,netlist,,cdep_tile/cdep_tile.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog without physical-only cells,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,6ecc87ccf115a69fc370555908f8d7a2f989e02ef51299243e759682986cd97b
cdep_tile,supply_netlist,,cdep_tile/cdep_tile_supply.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,b94ed558cac885b751d4888b9722ccca71abdfb13eac78323c93f05fd0e7109b
cdep_tile,spef,slow,cdep_tile/cdep_tile_slow.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,1de41e5cd4f9647cd8ad2ecb12b54cff35744dbf89830e0c909277bf6a6bcc83
cdep_tile,spef,fast,cdep_tile/cdep_tile_fast.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,6d3e415aadedeedffd2a4eaab340d1e3f4e6083687a2444334cd2c15f97bfa7f
cdep_tile,spef,typical,cdep_tile/cdep_tile_typical.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,43bbc5f10f4f8f18392137d7b8ea8949d91a82c016afc3639ef2a5be941cc752
cdep_tile,sdc,func,cdep_tile/cdep_tile.func.sdc,constraints/cdep_tile.func.sdc,copy,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,38a937d7a302eed64cf2c7c5e5446c84bc1019f302cd8c632ba113685d328ceb
cdep_tile,sdc,shift,cdep_tile/cdep_tile.shift.sdc,constraints/cdep_tile.shift.sdc,copy,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,9a6db9e959ed085c6932ce63a03ab215242495f06c7af30347f536204411b164
cdep_tile,scan_chains,,cdep_tile/cdep_tile_scan_chains.txt,build/cdep_tile/results/asap7/cdep_tile/base/scan_chains.txt,copy,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,d594aa9976196850483279d6cb31e9fa527ec075c87d35364cad0ddc855bc423
cdep_top,gds,,cdep_top/cdep_top.gds,build/cdep_top/results/asap7/cdep_top/base/6_final.gds,copy,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,bbf6a897129369a66dd91bedac3b409a7a9fbc66cbac0d7cc58c13fae855bb19
cdep_top,lef,,cdep_top/cdep_top.lef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_abstract_lef,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,70bd82097cd773934f8d43e44bbd566ce4b810390e76b42e2f2da1f64a1b33b3
cdep_top,liberty,slow,cdep_top/cdep_top_slow.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,e4efe06a64a7b097dda01ae660eaadde04280dd7c6c122eb501a83a19bc4e506
cdep_top,liberty,fast,cdep_top/cdep_top_fast.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,4bb8837fe99e83c82843692fe492309c75ee02e54a573f1789e5a95a00cf7481
cdep_top,liberty,typical,cdep_top/cdep_top_typical.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,fa2955c2791793fc21282189141907a49be66a3c478bf723ec26c230db7e1420
cdep_top,netlist,,cdep_top/cdep_top.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog without physical-only cells,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,da98f1eab6f5f7b91993a015fb7fd1d28cd3399ed1dcf6ffc43e854d4b0b4e72
cdep_top,supply_netlist,,cdep_top/cdep_top_supply.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,cdb7f569a8966b29dac6928cec5c0afb616412363d6cc0763a7b7683cad3edc6
cdep_top,spef,slow,cdep_top/cdep_top_slow.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,9cc8e69f9047f1b66e85349ad90b7edf3a28ae866fa5496d091e074078b4b73f
cdep_top,spef,fast,cdep_top/cdep_top_fast.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,0b00944d8f9a478a3ce8ae3ea4da5781eddb5201946a5ffe3528149fa95aa310
cdep_top,spef,typical,cdep_top/cdep_top_typical.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,992080f139ac249f614a59ccb4f82fd6fc7b2b5f769f0b64d63816bcbdad268e
cdep_top,sdc,func,cdep_top/cdep_top.func.sdc,constraints/cdep_top.func.sdc,copy,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,9fc10848c9c4b5d37e55e4cb389251c46a26e69c22007e20c63bc55b6b5f0c8c
cdep_top,sdc,shift,cdep_top/cdep_top.shift.sdc,constraints/cdep_top.shift.sdc,copy,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,c812742dad11654dabb51fa0b01529c314fce5633cd027f1bf0fe6870037376b
cdep_top,scan_chains,,cdep_top/cdep_top_scan_chains.txt,build/cdep_top/results/asap7/cdep_top/base/scan_chains.txt,copy,signoff-9,39160b970a9b420f19866d850a1dfa1519fa8797,84da8ccc672e3f82695151e0124d40f9b4b0024c19081c5d052372e89ce5dc93
