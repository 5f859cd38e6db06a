level,kind,corner_or_mode,file,origin,method,run,commit,sha256
cdep_tile,gds,,cdep_tile/cdep_tile.gds,build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds,copy,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,48fc17588691d1c94c4a97600208d93451e26ee1fc5c6398678881253b7667b6
cdep_tile,lef,,cdep_tile/cdep_tile.lef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_abstract_lef,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,e21c094635f743ebad3422f40db42f0c347c78374ee3aede229247179c07d73f
cdep_tile,liberty,slow,cdep_tile/cdep_tile_slow.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,cc3608850bf1573e6315c330941c236677b4170788588dddccd70b38ec57a80f
cdep_tile,liberty,fast,cdep_tile/cdep_tile_fast.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,e67c28e1605c09bacf4b77bf675abcb6def604a80ec728f4ee02e9ced9fe4f21
cdep_tile,liberty,typical,cdep_tile/cdep_tile_typical.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,d371336308106e78e9000900bbb4cd2740fffd3f2fe7d18a11b26720591efd5e
cdep_tile,netlist,,cdep_tile/cdep_tile.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog without physical-only cells,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,6ecc87ccf115a69fc370555908f8d7a2f989e02ef51299243e759682986cd97b
cdep_tile,supply_netlist,,cdep_tile/cdep_tile_supply.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,b94ed558cac885b751d4888b9722ccca71abdfb13eac78323c93f05fd0e7109b
cdep_tile,spef,slow,cdep_tile/cdep_tile_slow.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,3341f317e4c06166f556c3340e6a0b4f95938fc61441ebdcc92a5dc1ada98424
cdep_tile,spef,fast,cdep_tile/cdep_tile_fast.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,1b969e70569ae3b0a4b158e3017eec4d7ad1d6ec224048e8f1904b4388ec0983
cdep_tile,spef,typical,cdep_tile/cdep_tile_typical.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,48d2c339cbda494d3b22f2501cdd8be76c9d00c22f856a53d147e91ad6139317
cdep_tile,sdc,func,cdep_tile/cdep_tile.func.sdc,constraints/cdep_tile.func.sdc,copy,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,38a937d7a302eed64cf2c7c5e5446c84bc1019f302cd8c632ba113685d328ceb
cdep_tile,sdc,shift,cdep_tile/cdep_tile.shift.sdc,constraints/cdep_tile.shift.sdc,copy,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,9a6db9e959ed085c6932ce63a03ab215242495f06c7af30347f536204411b164
cdep_tile,scan_chains,,cdep_tile/cdep_tile_scan_chains.txt,build/cdep_tile/results/asap7/cdep_tile/base/scan_chains.txt,copy,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,d594aa9976196850483279d6cb31e9fa527ec075c87d35364cad0ddc855bc423
cdep_top,gds,,cdep_top/cdep_top.gds,build/cdep_top/results/asap7/cdep_top/base/6_final.gds,copy,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,d1d279dc19b18b42aa40610de2a96f0e7603d5204cbe449c1e610d12456d3194
cdep_top,lef,,cdep_top/cdep_top.lef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_abstract_lef,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,70bd82097cd773934f8d43e44bbd566ce4b810390e76b42e2f2da1f64a1b33b3
cdep_top,liberty,slow,cdep_top/cdep_top_slow.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,17d33cb6e42d48463d31a0435bb8c23af55c92766fdbc771f186e6362bbea9c1
cdep_top,liberty,fast,cdep_top/cdep_top_fast.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,de49fc1cb6d2fafcef46f9d0e537a237ac257eff1c1aa9ea2c1046c12e884157
cdep_top,liberty,typical,cdep_top/cdep_top_typical.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,08f85846b4a7d0be42a7a459df59c422c7452a65f2ef8855e01f3b81b1ec0ff0
cdep_top,netlist,,cdep_top/cdep_top.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog without physical-only cells,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,ae9e24184393980f5cef1f187618dfb18f0a8096f0d35ef58ea5a404e143e03a
cdep_top,supply_netlist,,cdep_top/cdep_top_supply.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,3082ef430dfffc8946773de48518af13dcce20d24632651a012d27b3fe177a2d
cdep_top,spef,slow,cdep_top/cdep_top_slow.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,779f149f6218abab51335c722edafac8e3e47bd54ca2b1904375c6586ec3b1c1
cdep_top,spef,fast,cdep_top/cdep_top_fast.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,6a71951ad0153ef614b43c20da25b8a3321733c01b40e35b6402ed3285feeed5
cdep_top,spef,typical,cdep_top/cdep_top_typical.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,e74a620bfecdebfb5d3629edef5ed60c0367a5e41d6f41d781419e906be4ce76
cdep_top,sdc,func,cdep_top/cdep_top.func.sdc,constraints/cdep_top.func.sdc,copy,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,9fc10848c9c4b5d37e55e4cb389251c46a26e69c22007e20c63bc55b6b5f0c8c
cdep_top,sdc,shift,cdep_top/cdep_top.shift.sdc,constraints/cdep_top.shift.sdc,copy,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,c812742dad11654dabb51fa0b01529c314fce5633cd027f1bf0fe6870037376b
cdep_top,scan_chains,,cdep_top/cdep_top_scan_chains.txt,build/cdep_top/results/asap7/cdep_top/base/scan_chains.txt,copy,signoff-5,7a4e91e5cf339d8b8f7fc7b22c72a4c2c752014c,64d9a32fe4b679ceb6f446a2f586e6140e0c50cccbcf14c21b5819c604172b6e
