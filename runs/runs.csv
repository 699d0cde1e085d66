run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
trg_channel-01,trg_channel,7_eco,0.42,0.00,0.03,not routed,not routed,174943
albertite_trg-01,albertite_trg,6_cts,-0.56,-0.79,-0.65,not routed,not routed,not recorded
albertite_trg-02,albertite_trg,6_cts,0.10,0.00,0.02,not routed,not routed,not recorded
albertite_trg-03,albertite_trg,5_repair,0.15,0.00,-0.70,not routed,not routed,502213
trg_channel-02,trg_channel,7_eco,0.56,0.00,0.03,not routed,not routed,175385
albertite_trg-04,albertite_trg,7_eco,-0.01,-0.01,0.01,not routed,not routed,521834
albertite_trg-05,albertite_trg,5_repair,not recorded,not recorded,not recorded,not routed,not routed,510654
trg_channel-03,trg_channel,7_eco,0.48,0.00,0.04,not routed,not routed,218877
albertite_trg-06,albertite_trg,7_eco,0.24,0.00,0.04,not routed,not routed,530670
trg_channel-04,trg_channel,10_fill,0.45,0.00,0.09,0,0,219031
trg_channel-05,trg_channel,10_fill,0.47,0.00,0.09,0,0,218434
albertite_trg-07,albertite_trg,8_groute,0.08,0.00,0.05,0,not routed,not recorded
albertite_trg-08,albertite_trg,10_fill,-0.01,-0.01,0.02,0,0,539100
albertite_trg-09,albertite_trg,11_eco,0.10,0.00,0.02,0,0,539113
albertite_trg-10,albertite_trg,11_eco,0.10,0.00,0.05,0,0,539142
signoff-01,trg_channel,final (clean make signoff),0.47,0.00,0.09,0,0,218434
signoff-01,albertite_trg,final (clean make signoff),0.10,0.00,0.05,0,0,539142
fill-01,trg_channel,fill (GDS only),0.47,0.00,0.09,0,2,218434
fill-01,albertite_trg,fill (GDS only),0.10,0.00,0.05,0,1,539142
signoff-02,trg_channel,final (clean make signoff; fill),0.47,0.00,0.09,0,2,218434
signoff-02,albertite_trg,final (clean make signoff; fill),0.10,0.00,0.05,0,1,539142
release-01,trg_channel,final (make release),0.47,0.00,0.09,0,2,218434
release-01,albertite_trg,final (make release),0.10,0.00,0.05,0,1,539142
albertite_trg-11,albertite_trg,11_eco (TopMetal2 straps; kit Liberty),0.09,0.00,0.04,0,0,538213
signoff-03,trg_channel,final (clean make signoff; density judged at the top),0.33,0.00,0.05,0,0,218434
signoff-03,albertite_trg,final (clean make signoff; density judged at the top),0.09,0.00,0.04,0,0,538213
release-02,trg_channel,final (make release),0.33,0.00,0.05,0,0,218434
release-02,albertite_trg,final (make release),0.09,0.00,0.04,0,0,538213
signoff-04,trg_channel,final (clean make signoff of the release commit),0.33,0.00,0.05,0,0,218434
signoff-04,albertite_trg,final (clean make signoff of the release commit),0.09,0.00,0.04,0,0,538213
release-03,trg_channel,final (make release after signoff-04),0.33,0.00,0.05,0,0,218434
release-03,albertite_trg,final (make release after signoff-04),0.09,0.00,0.04,0,0,538213
albertite_trg-12,albertite_trg,11_eco (clock-gated RTL of release 1.1),0.01,0.00,0.03,0,0,539619
signoff-05,albertite_trg,final (clean make signoff of 1b3738e; flat skew 0.653 ns failed),0.22,0.00,0.02,0,0,539369
signoff-06,trg_channel,final (clean make signoff of the release 1.1 commit),0.33,0.00,0.05,0,0,218434
signoff-06,albertite_trg,final (clean make signoff of the release 1.1 commit),0.01,0.00,0.03,0,0,539619
release-04,trg_channel,final (make release after signoff-06),0.33,0.00,0.05,0,0,218434
release-04,albertite_trg,final (make release after signoff-06),0.01,0.00,0.03,0,0,539619
albertite_trg_eco-01,albertite_trg_eco,eco first form (capture registers moved to their pins),0.02,0.00,0.01,0,not run,538443
albertite_trg_eco-01,albertite_trg_eco,eco first form with scan links buffered and hold padded,-2.19,-3.20,0.04,0,not run,540702
albertite_trg_eco-01,albertite_trg_eco,eco with a buf_8 on 224 read paths (utilization 61.3%),0.42,0.00,0.04,0,0,543542
albertite_trg_eco-01,albertite_trg_eco,eco final (a buf_4 on 67 read paths),0.42,0.00,0.05,0,0,540412
signoff-07,trg_channel,final (clean make signoff of the release 1.2 commit),0.33,0.00,0.05,0,0,218434
signoff-07,albertite_trg,final (clean make signoff of the release 1.2 commit; release 1.1's top),0.01,0.00,0.03,0,0,539619
signoff-07,albertite_trg_eco,final (clean make signoff of the release 1.2 commit; the ECO's top),0.42,0.00,0.05,0,0,540412
release-05,trg_channel,final (make release after signoff-07),0.33,0.00,0.05,0,0,218434
release-05,albertite_trg,final (make release after signoff-07; release 1.1's top),0.01,0.00,0.03,0,0,539619
release-05,albertite_trg_eco,final (make release after signoff-07; the ECO's top),0.42,0.00,0.05,0,0,540412
albertite_trg-13,albertite_trg,8_groute first (memory test RTL; one track of overflow at the gap's north mouth),-0.09,-0.09,0.06,1,not routed,not recorded
albertite_trg-13,albertite_trg,final 58baf139 (sign-off; capture-mode hold at the fast corner),0.28,0.00,0.00,0,0,581760
albertite_trg-13,albertite_trg,final 10102cf2 (capture-mode hold padded; sign-off timing),0.16,0.00,0.04,0,0,not recorded
albertite_trg-13,albertite_trg,final (reset taps on the synchronizer; fanout 20 and recovery -0.49 ns at sign-off),-0.37,-2.20,0.04,0,not run,not recorded
albertite_trg-13,albertite_trg,final 70531644 (reset taps on buf_16 roots; fill check -0.021 ns),0.22,0.00,0.04,0,0,582326
albertite_trg-13,albertite_trg,final 81bae00d (weak reset buffers on recovery paths made buf_4; fill check +0.091 ns),0.23,0.00,0.04,0,0,not recorded
signoff-08,trg_channel,final (clean make signoff of the release 1.3 commit),0.33,0.00,0.05,0,0,218434
signoff-08,albertite_trg,final (clean make signoff of the release 1.3 commit),0.23,0.00,0.04,0,0,583237
release-06,trg_channel,final (make release after signoff-08),0.33,0.00,0.05,0,0,218434
release-06,albertite_trg,final (make release after signoff-08),0.23,0.00,0.04,0,0,583237
albertite_trg_eco-02,albertite_trg_eco,final 0af1ddcf (read terms ORed at the read data register; -0.553 ns in the ECO's timing; not kept),-0.55,not recorded,0.03,0,0,not recorded
albertite_trg_eco-02,albertite_trg_eco,final b43304a8 (read terms on the read multiplexer's inputs with slack; metal-only),0.23,0.00,0.04,0,0,583237
signoff-09,trg_channel,final (clean make signoff of the release 1.4 commit),0.33,0.00,0.05,0,0,218434
signoff-09,albertite_trg,final (release 1.3's top in the same run),0.23,0.00,0.04,0,0,583237
signoff-09,albertite_trg_eco,final (release 1.4's ECO top in the same run),0.23,0.00,0.04,0,0,583237
release-07,trg_channel,final (make release after signoff-09),0.33,0.00,0.05,0,0,218434
release-07,albertite_trg,final (make release after signoff-09),0.23,0.00,0.04,0,0,583237
release-07,albertite_trg_eco,final (make release after signoff-09),0.23,0.00,0.04,0,0,583237
albertite_trg-14,albertite_trg,final (a copy of the second stage for each group; crossings fails the copies),0.37,0.00,0.01,0,0,not recorded
albertite_trg-14,albertite_trg,11_eco (one second stage and a multiplexer for each group; clear arcs timed in the flow; stopped on the capture mode's constraints),not routed,not routed,not routed,0,not routed,not recorded
albertite_trg-14,albertite_trg,final (the hook on the functional constraints alone; the read data's clear paths read -1.12 ns in the flow),not recorded,not recorded,not recorded,0,0,not recorded
albertite_trg-14,albertite_trg,8_groute (class c set false in the flow; one track of overflow at the gap's north mouth),0.05,not recorded,0.05,1,not routed,not recorded
albertite_trg-14,albertite_trg,final (north strip's Metal2 cut a row higher; capture-mode hold into SRAM 1),0.17,0.00,0.01,0,0,not recorded
albertite_trg-14,albertite_trg,9_droute (STATUS flags' clear paths timed in the flow; 393 TopMetal1 markers over the SRAMs),0.17,not recorded,0.06,0,393,not recorded
albertite_trg-14,albertite_trg,8_groute (a tenth of TopMetal1 kept free over the SRAMs),0.04,not recorded,0.07,53,not routed,not recorded
albertite_trg-14,albertite_trg,final e8cd9934 (SRAM hold padding; the flags' paths left to the check),0.17,0.00,0.05,0,0,589811
albertite_trg-14,albertite_trg,8_groute (clock tree of buffers and inverters; utilization attempt 1),0.04,not recorded,0.07,1,not routed,not recorded
albertite_trg-14,albertite_trg,8_groute (spine's Metal2 cut a row lower as well; utilization attempt 2),0.04,not recorded,0.07,1,not routed,not recorded
albertite_trg-14,albertite_trg,8_groute (gap between the SRAM columns one gcell wider; utilization attempt 3),0.04,not recorded,0.07,2,not routed,not recorded
signoff-10,trg_channel,final (clean make signoff of release 2.0),0.33,0.00,0.05,0,0,218434
signoff-10,albertite_trg,final e8cd9934 (clean make signoff of release 2.0; utilization 66.1% over the window),0.17,0.00,0.05,0,0,589811
release-08,trg_channel,final (make release after signoff-10),0.33,0.00,0.05,0,0,218434
release-08,albertite_trg,final (make release after signoff-10),0.17,0.00,0.05,0,0,589811
albertite_trg-15,albertite_trg,final (synthesis at high effort and power recovery; release 2.0's RTL; 65.4%),not recorded,not recorded,not recorded,0,0,580383
albertite_trg-15,albertite_trg,9_droute (planned reset trees; inverter clock tree; 2.1's RTL; 65.2%),0.02,0.00,0.05,0,0,578494
albertite_trg-15,albertite_trg,9_droute (trees held against repair from placement),not recorded,not recorded,not recorded,0,failed (745 and 899 markers over the SRAMs),not recorded
albertite_trg-15,albertite_trg,8_groute (TopMetal1 over the SRAMs kept 5 to 10% free),not recorded,not recorded,not recorded,34 to 43,not routed,not recorded
albertite_trg-15,albertite_trg,8_groute (memory test's registers held in the north strip),not recorded,not recorded,not recorded,111,not routed,not recorded
albertite_trg-15,albertite_trg,final (shared tie cells; trunk built again in the routed ECO stage; 64.4%),-0.05,-0.08,0.06,0,0,571636
albertite_trg-15,albertite_trg,final a5f980af (input bound of the new synchronizer one period; 64.5%),0.21,0.00,0.07,0,0,572512
signoff-11,trg_channel,final (clean make signoff of release 2.1),0.33,0.00,0.05,0,0,218434
signoff-11,albertite_trg,final a5f980af (clean make signoff of release 2.1; utilization 64.5%),0.41,0.00,0.05,0,0,576083
release-09,trg_channel,final (make release after signoff-11),0.33,0.00,0.05,0,0,218434
release-09,albertite_trg,final (make release after signoff-11; failed on mutants at the release bar),0.41,0.00,0.05,0,0,576083
albertite_trg-16,albertite_trg,9_droute (laid out anew from release 2.2's RTL; medium synthesis build kept),not recorded,not recorded,not recorded,0,581 markers,not recorded
albertite_trg-16,albertite_trg,8_groute (synthesized like release 2.1),not recorded,not recorded,not recorded,3,not routed,not recorded
albertite_trg-16,albertite_trg,8_groute (routability-driven placement),not recorded,not recorded,not recorded,3,not routed,not recorded
albertite_trg-16,albertite_trg,8_groute (400 global-route rounds),not recorded,not recorded,not recorded,3,not routed,not recorded
albertite_trg-16,albertite_trg,8_groute (empty placement region over the gap),not recorded,not recorded,not recorded,1,not routed,not recorded
albertite_trg-16,albertite_trg,4_gplace (memory test held over the gap; GPL-0303 no rows),not recorded,not recorded,not recorded,not routed,not routed,not recorded
albertite_trg-16,albertite_trg,12_update (ECO on release 2.1's top; tile laid out anew),0.21,0.00,0.06,0,0,not recorded
albertite_trg-16,trg_channel,11_update final 48d1a1a9 (ECO on release 2.1's tile),0.37,0.00,0.05,0,0,218583
albertite_trg-16,albertite_trg,12_update final 54613da2 (ECO on release 2.1's top; clock leaf twin),0.21,0.00,0.07,0,0,576226
signoff-12,trg_channel,final 48d1a1a9 (clean make signoff of release 2.2),0.33,0.00,0.05,0,0,218583
signoff-12,albertite_trg,final 54613da2 (clean make signoff of release 2.2; top signed off again after the bench's verdict line),0.41,0.00,0.05,0,0,576226
release-10,trg_channel,final (make release after signoff-12),0.33,0.00,0.05,0,0,218583
release-10,albertite_trg,final (make release after signoff-12; failed on mutants at the release bar),0.41,0.00,0.05,0,0,576226
albertite_trg-17,albertite_trg,12_update (mend's first form; ECO on release 2.1's top),-1.29,not recorded,not recorded,0,not routed,not recorded
albertite_trg-17,albertite_trg,12_update (bound and TRK_EN registered; no room for a clock leaf's twin),not recorded,not recorded,not recorded,not routed,not routed,not recorded
albertite_trg-17,albertite_trg,12_update (bound after the threshold register),-1.77,-155.20,0.07,0,0,not recorded
albertite_trg-17,albertite_trg,12_update (end path of its own; synthesis budget 2.5 ns),-0.42,-10.58,0.07,0,0,not recorded
albertite_trg-17,albertite_trg,12_update (budget 3.5 ns; tiles' threshold pins class (a)),-0.14,-0.22,0.07,0,0,not recorded
albertite_trg-17,albertite_trg,13_eco 05312521 (routed timing repair),0.10,0.00,0.07,0,0,not recorded
albertite_trg-17,albertite_trg,13_eco (setup margin 0.3 ns; pins at limits; taken back),0.08,0.00,0.07,0,0,not recorded
albertite_trg-17,albertite_trg,13_eco final f836d8fe (synthesis budget on the peak end path),0.20,0.00,0.07,0,0,594764
signoff-13,trg_channel,final 48d1a1a9 (clean make signoff of release 2.3; release 2.2's tile),0.33,0.00,0.05,0,0,218583
signoff-13,albertite_trg,final f836d8fe (clean make signoff of release 2.3; top signed off again with the settle bench),0.21,0.00,0.04,0,0,594764
release-11,trg_channel,final (make release after signoff-13),0.33,0.00,0.05,0,0,218583
release-11,albertite_trg,final (make release after signoff-13; failed on mutants at the release bar),0.21,0.00,0.04,0,0,594764
albertite_trg-18,albertite_trg,13_eco (tracker's smaller forms; both synthesis budgets),0.19,0.00,0.07,0,0,595543
albertite_trg-18,albertite_trg,13_eco (tracker's smaller forms; thresholds' budget alone),0.15,0.00,0.07,0,0,591010
albertite_trg-18,albertite_trg,13_eco (tracker's smaller forms; no synthesis budget; taken back),-0.04,-0.11,0.07,0,0,589599
albertite_trg-18,albertite_trg,14_area (buffers 0.6 ns; sizes 0.4 ns; fanout judged before the pass),0.16,0.00,0.07,0,0,581691
albertite_trg-18,albertite_trg,14_area (sizes need slack through their inputs),0.14,0.00,0.06,0,0,581207
albertite_trg-18,albertite_trg,14_area (fanout 6 and half the load limit before the pass),0.16,0.00,0.06,0,0,584255
albertite_trg-18,albertite_trg,14_area (fanout and load judged on the merged net),0.14,0.00,0.07,0,0,580746
albertite_trg-18,albertite_trg,14_area (0.5 and 0.3 ns; taken back),0.04,0.00,0.07,0,0,579734
albertite_trg-18,albertite_trg,14_area (SRAM block's nets left alone),0.15,0.00,0.07,0,0,582192
albertite_trg-18,albertite_trg,14_area (SRAM block; 0.5 and 0.3 ns),0.15,0.00,0.07,0,0,580926
albertite_trg-18,albertite_trg,14_area (hold bounds 0.1 and 0.2 ns),0.15,0.00,0.07,0,0,580091
albertite_trg-18,albertite_trg,14_area (on the netlist without synthesis budget; taken back),-0.04,-0.11,0.07,0,0,579471
albertite_trg-18,albertite_trg,14_area (only moved pins' nets routed again; 3 um2 over the ceiling),0.15,0.00,0.06,0,0,580260
albertite_trg-18,albertite_trg,14_area final dbf8983f (tiles' pins' nets allowed),0.15,0.00,0.07,0,0,579737
