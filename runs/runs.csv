run,stage,setup_slack_ps,setup_tns_ps,hold_slack_ps,overflow,drc,area_um2
001-first-placement,placement,46.0,0,-9.5,0.099,,10277
