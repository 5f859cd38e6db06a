level,kind,corner_or_mode,file,origin,method,run,commit,sha256
cdep_tile,gds,,cdep_tile/cdep_tile.gds,build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds,copy,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,c471c58924e6fe4c00d7c95d01187545da29b3e52d2ae9f52f792c448555c567
cdep_tile,lef,,cdep_tile/cdep_tile.lef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_abstract_lef,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,e21c094635f743ebad3422f40db42f0c347c78374ee3aede229247179c07d73f
cdep_tile,liberty,slow,cdep_tile/cdep_tile_slow.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,cc3608850bf1573e6315c330941c236677b4170788588dddccd70b38ec57a80f
cdep_tile,liberty,fast,cdep_tile/cdep_tile_fast.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,e67c28e1605c09bacf4b77bf675abcb6def604a80ec728f4ee02e9ced9fe4f21
cdep_tile,liberty,typical,cdep_tile/cdep_tile_typical.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,d371336308106e78e9000900bbb4cd2740fffd3f2fe7d18a11b26720591efd5e
cdep_tile,netlist,,cdep_tile/cdep_tile.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog without physical-only cells,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,6ecc87ccf115a69fc370555908f8d7a2f989e02ef51299243e759682986cd97b
cdep_tile,supply_netlist,,cdep_tile/cdep_tile_supply.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,b94ed558cac885b751d4888b9722ccca71abdfb13eac78323c93f05fd0e7109b
cdep_tile,spef,slow,cdep_tile/cdep_tile_slow.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,f5ee1b1e4584fa4094161ca5074319206e5e1a980ac228b4d27a1caa51095847
cdep_tile,spef,fast,cdep_tile/cdep_tile_fast.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,c692998b12d3377518d84808958575a4c9a2c6a6bbe6670051f6969df73f1258
cdep_tile,spef,typical,cdep_tile/cdep_tile_typical.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,144ee1b1bf6aaadab8386ab626eba7f89691eac2ff94cacce980a17e8d97a39e
cdep_tile,sdc,func,cdep_tile/cdep_tile.func.sdc,constraints/cdep_tile.func.sdc,copy,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,38a937d7a302eed64cf2c7c5e5446c84bc1019f302cd8c632ba113685d328ceb
cdep_tile,sdc,shift,cdep_tile/cdep_tile.shift.sdc,constraints/cdep_tile.shift.sdc,copy,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,9a6db9e959ed085c6932ce63a03ab215242495f06c7af30347f536204411b164
cdep_tile,scan_chains,,cdep_tile/cdep_tile_scan_chains.txt,build/cdep_tile/results/asap7/cdep_tile/base/scan_chains.txt,copy,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,d594aa9976196850483279d6cb31e9fa527ec075c87d35364cad0ddc855bc423
cdep_top,gds,,cdep_top/cdep_top.gds,build/cdep_top/results/asap7/cdep_top/base/6_final.gds,copy,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,09a458836da8b1ca629445ae07bb4ee66d8a39112b3eb8e0a4dd09f74f05d933
cdep_top,lef,,cdep_top/cdep_top.lef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_abstract_lef,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,70bd82097cd773934f8d43e44bbd566ce4b810390e76b42e2f2da1f64a1b33b3
cdep_top,liberty,slow,cdep_top/cdep_top_slow.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,17d33cb6e42d48463d31a0435bb8c23af55c92766fdbc771f186e6362bbea9c1
cdep_top,liberty,fast,cdep_top/cdep_top_fast.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,de49fc1cb6d2fafcef46f9d0e537a237ac257eff1c1aa9ea2c1046c12e884157
cdep_top,liberty,typical,cdep_top/cdep_top_typical.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,08f85846b4a7d0be42a7a459df59c422c7452a65f2ef8855e01f3b81b1ec0ff0
cdep_top,netlist,,cdep_top/cdep_top.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog without physical-only cells,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,ae9e24184393980f5cef1f187618dfb18f0a8096f0d35ef58ea5a404e143e03a
cdep_top,supply_netlist,,cdep_top/cdep_top_supply.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,3082ef430dfffc8946773de48518af13dcce20d24632651a012d27b3fe177a2d
cdep_top,spef,slow,cdep_top/cdep_top_slow.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,ab42ce6786826554aba47bf9a160acb39b83e7d217cb8d40c6a8236b602e49c3
cdep_top,spef,fast,cdep_top/cdep_top_fast.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,43881c759a041327e1cd4420bc6b9c3c77b6a4c7abbe2fcd8a59868fec1d709d
cdep_top,spef,typical,cdep_top/cdep_top_typical.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,cb04699d62bcf027ed6b096a9104fc8543fb1e8ef2c451e241e2e65478900aef
cdep_top,sdc,func,cdep_top/cdep_top.func.sdc,constraints/cdep_top.func.sdc,copy,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,9fc10848c9c4b5d37e55e4cb389251c46a26e69c22007e20c63bc55b6b5f0c8c
cdep_top,sdc,shift,cdep_top/cdep_top.shift.sdc,constraints/cdep_top.shift.sdc,copy,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,c812742dad11654dabb51fa0b01529c314fce5633cd027f1bf0fe6870037376b
cdep_top,scan_chains,,cdep_top/cdep_top_scan_chains.txt,build/cdep_top/results/asap7/cdep_top/base/scan_chains.txt,copy,signoff-4,f00845016a3b60882405f940fe4e1548276d32a8,64d9a32fe4b679ceb6f446a2f586e6140e0c50cccbcf14c21b5819c604172b6e
