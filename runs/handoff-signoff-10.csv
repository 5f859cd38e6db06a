level,kind,corner_or_mode,file,origin,method,run,commit,sha256
cdep_tile,gds,,cdep_tile/cdep_tile.gds,build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds,copy,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,e1878a01ce883a33b23f4342d989507f3e5adedec18f10db8da2f35afea6d141
cdep_tile,lef,,cdep_tile/cdep_tile.lef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_abstract_lef,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,687972484228f9ea6af5072e2d664d36f2ec059832794017ef399ea08a5d002f
cdep_tile,liberty,slow,cdep_tile/cdep_tile_slow.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,13dd0744b12ba7b46fdd0fc65eb624cdc94a3079bb6e2a6284264b990ebbf710
cdep_tile,liberty,fast,cdep_tile/cdep_tile_fast.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,09a7ce68764c81c01681cf048063015009c2ce663ec1a6e86a575cc346356e5d
cdep_tile,liberty,typical,cdep_tile/cdep_tile_typical.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,817356017559f75cf133e9b224b40345a195aadf9c561c03ac5d3e9f01fe0290
cdep_tile,netlist,,cdep_tile/cdep_tile.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog without physical-only cells,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,6ecc87ccf115a69fc370555908f8d7a2f989e02ef51299243e759682986cd97b
cdep_tile,supply_netlist,,cdep_tile/cdep_tile_supply.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,b94ed558cac885b751d4888b9722ccca71abdfb13eac78323c93f05fd0e7109b
cdep_tile,spef,slow,cdep_tile/cdep_tile_slow.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,c2445c6990ac986ac73e6c67b1720bd2043fb20ea9d8c5f56a0edd4c81e9aabe
cdep_tile,spef,fast,cdep_tile/cdep_tile_fast.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,10bc89ab4049931d9bee4d82ec9a7a324c0a93ba6c60976dc5126972388fd460
cdep_tile,spef,typical,cdep_tile/cdep_tile_typical.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,a286d469bf2a15dd5268a7c32af650126d66b1b757ecb3da13c5e4a32e28a98d
cdep_tile,sdc,func,cdep_tile/cdep_tile.func.sdc,constraints/cdep_tile.func.sdc,copy,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,38a937d7a302eed64cf2c7c5e5446c84bc1019f302cd8c632ba113685d328ceb
cdep_tile,sdc,shift,cdep_tile/cdep_tile.shift.sdc,constraints/cdep_tile.shift.sdc,copy,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,9a6db9e959ed085c6932ce63a03ab215242495f06c7af30347f536204411b164
cdep_tile,scan_chains,,cdep_tile/cdep_tile_scan_chains.txt,build/cdep_tile/results/asap7/cdep_tile/base/scan_chains.txt,copy,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,d594aa9976196850483279d6cb31e9fa527ec075c87d35364cad0ddc855bc423
cdep_top,gds,,cdep_top/cdep_top.gds,build/cdep_top/results/asap7/cdep_top/base/6_final.gds,copy,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,fb58e8299c8815bafd569f1d0222d6925928aef96b0b562e2238a9d28906f1f9
cdep_top,lef,,cdep_top/cdep_top.lef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_abstract_lef,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,70bd82097cd773934f8d43e44bbd566ce4b810390e76b42e2f2da1f64a1b33b3
cdep_top,liberty,slow,cdep_top/cdep_top_slow.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,76f92786f66568ab26ed10f8c2ed6bfdd25df9a8a562eeecc4aea2ee178d8dab
cdep_top,liberty,fast,cdep_top/cdep_top_fast.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,a10d861475ebeb87743404dbb971ae5d3f87ea767d1d2ef7c76f2ade7d7b0e0d
cdep_top,liberty,typical,cdep_top/cdep_top_typical.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,4a25b73966b30af112ec575b49d7990134faa43bcdca2d5dc25b0e279fe4650c
cdep_top,netlist,,cdep_top/cdep_top.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog without physical-only cells,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,7bfc386d9f26375bb8408ab118643b3956b9ed193d38f9630547f8878cdae665
cdep_top,supply_netlist,,cdep_top/cdep_top_supply.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,761060e099466a69e062eb2444d78ffa47f7f4675d8f08065e47eddded6b2542
cdep_top,spef,slow,cdep_top/cdep_top_slow.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,c3f6bc24a5de6f1fa2e6ba0ce64fea30b51ac445d274be12000f81fb7555e28b
cdep_top,spef,fast,cdep_top/cdep_top_fast.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,67b5db26b03486b8f3ad4efa644251f140e778a421b6bf501226afbb50d7763b
cdep_top,spef,typical,cdep_top/cdep_top_typical.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,4360f038bfb94433f568168c4693158299355f71530a8f4d86d816a0d6ca8d5b
cdep_top,sdc,func,cdep_top/cdep_top.func.sdc,constraints/cdep_top.func.sdc,copy,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,9fc10848c9c4b5d37e55e4cb389251c46a26e69c22007e20c63bc55b6b5f0c8c
cdep_top,sdc,shift,cdep_top/cdep_top.shift.sdc,constraints/cdep_top.shift.sdc,copy,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,c812742dad11654dabb51fa0b01529c314fce5633cd027f1bf0fe6870037376b
cdep_top,scan_chains,,cdep_top/cdep_top_scan_chains.txt,build/cdep_top/results/asap7/cdep_top/base/scan_chains.txt,copy,signoff-10,77cdd58277e56485ea340616d57cef522ed06f0d,31589858e21fd8a6e28696cfdcf807af4a9df73e3b1d9a55531e0dad523d5a36
