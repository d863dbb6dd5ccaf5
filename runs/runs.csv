run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_01,place,-2.40,-681.70,-0.69,,,4002095
place_02,place,-1.19,-5.24,-0.67,,,3978923
place_03,groute,-0.75,-10.65,-0.67,151089,,3982795
place_04,groute,-3.39,-340.04,-0.53,149086,,4015897
place_05,groute,-0.23,-2.53,-0.69,58439,,3990943
place_06,groute,-0.23,-2.53,-0.69,23897,,3990943
place_07,groute,0.16,0.00,-0.66,12359,,4000451
