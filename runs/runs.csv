run,commit,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,cell area um2,cells,note
early-1,6eb66ba,early sign-off on 3_place.def,not judged,not judged,not judged,not routed,not routed,,,lock sdc constrained exceptions taps pass (PARTIAL)
place-2,19f6387,3_place (detailed placement),-1.0,-1.0,not timed,0 (trial global route),not routed,12270 (movable),74714,SS; scan flops; ideal clock; OCV and uncertainty in; thin xp cells barred from repair
place-1,e561f78,3_place (detailed placement),-38.4,-337,not timed,not routed,not routed,not measured,not measured,SS; scan flops; ideal clock; OCV and uncertainty in
place-0,e561f78,3_place without grid and scan,+6.1,0,not timed,not routed,not routed,10461,72724,trial in a scratch build; no scan swap
