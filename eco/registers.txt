changed u_datapath.fine_data[511:0]
changed u_datapath.fine_sum_lanes[127:0]
changed u_datapath.masked_data[511:0]
changed u_datapath.patch[31:0]
added u_datapath.coarse_fill[7:0]
added u_datapath.fine_fill[7:0]
added u_datapath.head[212:205]
added u_resolver.control_fill[7:0]
added u_resolver.fetch_fill[7:0]
added u_resolver.policy_fill[7:0]
added u_resolver.select_fill[7:0]
