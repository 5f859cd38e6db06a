level,kind,corner_or_mode,file,origin,method,run,commit,sha256
cdep_tile,gds,,cdep_tile/cdep_tile.gds,build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds,copy,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,d4f2c98f63ace85a90aad4c9df86b286d993092fee98a32a33be43338d7ffa94
cdep_tile,lef,,cdep_tile/cdep_tile.lef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_abstract_lef,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,687972484228f9ea6af5072e2d664d36f2ec059832794017ef399ea08a5d002f
cdep_tile,liberty,slow,cdep_tile/cdep_tile_slow.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,13dd0744b12ba7b46fdd0fc65eb624cdc94a3079bb6e2a6284264b990ebbf710
cdep_tile,liberty,fast,cdep_tile/cdep_tile_fast.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,09a7ce68764c81c01681cf048063015009c2ce663ec1a6e86a575cc346356e5d
cdep_tile,liberty,typical,cdep_tile/cdep_tile_typical.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,817356017559f75cf133e9b224b40345a195aadf9c561c03ac5d3e9f01fe0290
cdep_tile,netlist,,cdep_tile/cdep_tile.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog without physical-only cells,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,6ecc87ccf115a69fc370555908f8d7a2f989e02ef51299243e759682986cd97b
cdep_tile,supply_netlist,,cdep_tile/cdep_tile_supply.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,b94ed558cac885b751d4888b9722ccca71abdfb13eac78323c93f05fd0e7109b
cdep_tile,spef,slow,cdep_tile/cdep_tile_slow.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,0270be2d5ca934e678990a9d83265cfb39f04e996b7833be735abb2523d9e40d
cdep_tile,spef,fast,cdep_tile/cdep_tile_fast.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,4ee4cc6579b09dda5215b80f7911e26e55a0782026e833dce1d24ca928d121c4
cdep_tile,spef,typical,cdep_tile/cdep_tile_typical.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,f30d135f0f6dd139bfd1b29234d595573a86eebb04bd1943fd833aadce0bc260
cdep_tile,sdc,func,cdep_tile/cdep_tile.func.sdc,constraints/cdep_tile.func.sdc,copy,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,38a937d7a302eed64cf2c7c5e5446c84bc1019f302cd8c632ba113685d328ceb
cdep_tile,sdc,shift,cdep_tile/cdep_tile.shift.sdc,constraints/cdep_tile.shift.sdc,copy,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,9a6db9e959ed085c6932ce63a03ab215242495f06c7af30347f536204411b164
cdep_tile,scan_chains,,cdep_tile/cdep_tile_scan_chains.txt,build/cdep_tile/results/asap7/cdep_tile/base/scan_chains.txt,copy,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,d594aa9976196850483279d6cb31e9fa527ec075c87d35364cad0ddc855bc423
cdep_top,gds,,cdep_top/cdep_top.gds,build/cdep_top/results/asap7/cdep_top/base/6_final.gds,copy,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,6881f3192257c019310a4030ad8be0a8498369bf79d27cb28eed7df478456a77
cdep_top,lef,,cdep_top/cdep_top.lef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_abstract_lef,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,70bd82097cd773934f8d43e44bbd566ce4b810390e76b42e2f2da1f64a1b33b3
cdep_top,liberty,slow,cdep_top/cdep_top_slow.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,f4139736acba4a2591092c9831043542858872dc2a5d6e39d7f3e35f629349a1
cdep_top,liberty,fast,cdep_top/cdep_top_fast.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,51eb1528cb419cabc4744e0bf39389b324e33d65231fb119f6b9d9dc41b3fa85
cdep_top,liberty,typical,cdep_top/cdep_top_typical.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,e608a069ac17392ce1f8f07e45f09776cd8b73eba530f9fd882ac70510d5fe96
cdep_top,netlist,,cdep_top/cdep_top.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog without physical-only cells,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,aa96a45fb023da51ff78ef3958fc4c8e56e837a5120760b26698aa334119b820
cdep_top,supply_netlist,,cdep_top/cdep_top_supply.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,635cba6f0e01bfe41ea1251c4a5f0412da70f37b6df96baf73c49ccaebb7b2ab
cdep_top,spef,slow,cdep_top/cdep_top_slow.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,266bb0b8a107562150f62cc6362ca6b923203e69424a1356912e03858492030a
cdep_top,spef,fast,cdep_top/cdep_top_fast.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,30e39af38303de7fbde51aa39a1cdad1f206a4b3d444b2e8c3699ba0bf715c3b
cdep_top,spef,typical,cdep_top/cdep_top_typical.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,6222ee9ef31b985f897a46983de30b979e193fb767ec63bdbbc45d978e18eeb6
cdep_top,sdc,func,cdep_top/cdep_top.func.sdc,constraints/cdep_top.func.sdc,copy,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,9fc10848c9c4b5d37e55e4cb389251c46a26e69c22007e20c63bc55b6b5f0c8c
cdep_top,sdc,shift,cdep_top/cdep_top.shift.sdc,constraints/cdep_top.shift.sdc,copy,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,c812742dad11654dabb51fa0b01529c314fce5633cd027f1bf0fe6870037376b
cdep_top,scan_chains,,cdep_top/cdep_top_scan_chains.txt,build/cdep_top/results/asap7/cdep_top/base/scan_chains.txt,copy,signoff-7,f5359fe1102c3e8fa29370f20e6f36d9982171c5,84da8ccc672e3f82695151e0124d40f9b4b0024c19081c5d052372e89ce5dc93
