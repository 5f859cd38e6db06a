level,kind,corner_or_mode,file,origin,method,run,commit,sha256
cdep_tile,gds,,cdep_tile/cdep_tile.gds,build/cdep_tile/results/asap7/cdep_tile/base/6_final.gds,copy,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,04739f707197c555090bab092fc6100b709deb4e9d4cf4347e762ab7137f923e
cdep_tile,lef,,cdep_tile/cdep_tile.lef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_abstract_lef,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,e21c094635f743ebad3422f40db42f0c347c78374ee3aede229247179c07d73f
cdep_tile,liberty,slow,cdep_tile/cdep_tile_slow.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,cc3608850bf1573e6315c330941c236677b4170788588dddccd70b38ec57a80f
cdep_tile,liberty,fast,cdep_tile/cdep_tile_fast.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,e67c28e1605c09bacf4b77bf675abcb6def604a80ec728f4ee02e9ced9fe4f21
cdep_tile,liberty,typical,cdep_tile/cdep_tile_typical.lib,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,flow/cdep_tile/abstract.tcl write_timing_model,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,d371336308106e78e9000900bbb4cd2740fffd3f2fe7d18a11b26720591efd5e
cdep_tile,netlist,,cdep_tile/cdep_tile.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog without physical-only cells,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,6ecc87ccf115a69fc370555908f8d7a2f989e02ef51299243e759682986cd97b
cdep_tile,supply_netlist,,cdep_tile/cdep_tile_supply.v,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,b94ed558cac885b751d4888b9722ccca71abdfb13eac78323c93f05fd0e7109b
cdep_tile,spef,slow,cdep_tile/cdep_tile_slow.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,4e04d5248dd213d1c5a0d3dbe6a17a6ed969ccefee8f922ca200bf525ded6d54
cdep_tile,spef,fast,cdep_tile/cdep_tile_fast.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,cd032e536e4fa062caaa65edb4f22c652b96359b44547604e049646895cb62cc
cdep_tile,spef,typical,cdep_tile/cdep_tile_typical.spef,build/cdep_tile/results/asap7/cdep_tile/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,1843aa422517cb717f079d58fc41206c1f9cb7902996c8ac1a689e0050f25c20
cdep_tile,sdc,func,cdep_tile/cdep_tile.func.sdc,constraints/cdep_tile.func.sdc,copy,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,38a937d7a302eed64cf2c7c5e5446c84bc1019f302cd8c632ba113685d328ceb
cdep_tile,sdc,shift,cdep_tile/cdep_tile.shift.sdc,constraints/cdep_tile.shift.sdc,copy,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,9a6db9e959ed085c6932ce63a03ab215242495f06c7af30347f536204411b164
cdep_tile,scan_chains,,cdep_tile/cdep_tile_scan_chains.txt,build/cdep_tile/results/asap7/cdep_tile/base/scan_chains.txt,copy,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,d594aa9976196850483279d6cb31e9fa527ec075c87d35364cad0ddc855bc423
cdep_top,gds,,cdep_top/cdep_top.gds,build/cdep_top/results/asap7/cdep_top/base/6_final.gds,copy,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,0c1a13c10d2b795eed8945d0a946026ed0eded7c8ba1144f281ddddaea4bedcb
cdep_top,lef,,cdep_top/cdep_top.lef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_abstract_lef,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,70bd82097cd773934f8d43e44bbd566ce4b810390e76b42e2f2da1f64a1b33b3
cdep_top,liberty,slow,cdep_top/cdep_top_slow.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,9fa6659b668c13a6b25893479f98fecd6cf6c64e09f5a0fde10a128abe9b1871
cdep_top,liberty,fast,cdep_top/cdep_top_fast.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,6ee7b13fbe3e3706ae5a5729ed6268fd8c35a9612fc4a32131676754c7544c8d
cdep_top,liberty,typical,cdep_top/cdep_top_typical.lib,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,flow/cdep_top/abstract.tcl write_timing_model,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,32c431d81e6961e463b55058e83b6d7fd4183965bca835d9e5736b0c293a4d44
cdep_top,netlist,,cdep_top/cdep_top.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog without physical-only cells,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,2cd1b1a64697995a57a3cd6e0b12389633aaba538a8a1a10cb7c02d28536fe23
cdep_top,supply_netlist,,cdep_top/cdep_top_supply.v,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,write_verilog -include_pwr_gnd,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,fd5e90bb981024edb607cdc92ad239dfd9b5e38895a6de6ad50f824c0139b05a
cdep_top,spef,slow,cdep_top/cdep_top_slow.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,4404cf09a777a46f2d61bc7cd0d3edb73ec0a5e4529b703df9a9bcd3b7126d3f
cdep_top,spef,fast,cdep_top/cdep_top_fast.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,81a48f6ebcc3c39115e0d4e42bce32e86174e02f9db594e0a3d9816175e441e5
cdep_top,spef,typical,cdep_top/cdep_top_typical.spef,build/cdep_top/results/asap7/cdep_top/base/6_final.odb,extract_parasitics with rcx_patterns.rules in its own session,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,583f9016fd62211b6e576565a957fe0bd5fcd627ddde341fdccdf3088a3dbbdd
cdep_top,sdc,func,cdep_top/cdep_top.func.sdc,constraints/cdep_top.func.sdc,copy,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,9fc10848c9c4b5d37e55e4cb389251c46a26e69c22007e20c63bc55b6b5f0c8c
cdep_top,sdc,shift,cdep_top/cdep_top.shift.sdc,constraints/cdep_top.shift.sdc,copy,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,c812742dad11654dabb51fa0b01529c314fce5633cd027f1bf0fe6870037376b
cdep_top,scan_chains,,cdep_top/cdep_top_scan_chains.txt,build/cdep_top/results/asap7/cdep_top/base/scan_chains.txt,copy,signoff-6,21e4e85d9168b127206dc3b449d599d81fd8e564,64d9a32fe4b679ceb6f446a2f586e6140e0c50cccbcf14c21b5819c604172b6e
