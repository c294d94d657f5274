run,commit,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,cell area um2,cells,note
place-1,e561f78,3_place (detailed placement),-38.4,-337,not timed,not routed,not routed,not measured,not measured,SS; scan flops; ideal clock; OCV and uncertainty in
place-0,e561f78,3_place without grid and scan,+6.1,0,not timed,not routed,not routed,10461,72724,trial in a scratch build; no scan swap
