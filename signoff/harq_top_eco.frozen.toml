# Written by make eco (flow/eco.mk): cells of the frozen top swept as dead logic, and new registers
frozen.except = [
  '_43229_',
  '_43232_',
  '_43233_',
  '_43690_',
  '_51666_',
  '_51696_',
  '_51697_',
  '_51707_',
  '_51708_',
  '_51709_',
  '_51711_',
  '_51712_',
  '_51713_',
  '_51716_',
  '_51718_',
  '_51735_',
  '_51736_',
  '_51875_',
  '_51876_',
  '_51877_',
  '_51878_',
  '_51879_',
  '_51880_',
  '_51881_',
  '_51882_',
  '_51946_',
  '_51947_',
  '_51948_',
  '_51951_',
  '_51955_',
  '_51956_',
  '_51960_',
  '_51961_',
  '_52428_',
  '_52429_',
  '_52455_',
  '_52507_',
  '_52533_',
  '_52534_',
  '_52536_',
  '_52537_',
  '_52538_',
  '_52539_',
  '_52540_',
  '_52541_',
  '_52542_',
  '_52543_',
  '_52544_',
  '_52554_',
  '_52582_',
  '_52583_',
  '_52588_',
  '_52589_',
  '_52609_',
  '_52618_',
  '_52619_',
  '_52620_',
  '_52621_',
  '_52622_',
  '_52624_',
  '_52625_',
  '_52626_',
  '_52627_',
  '_52628_',
  '_52634_',
  '_52635_',
  '_52636_',
  '_52637_',
  '_52638_',
  '_52662_',
  '_52667_',
  '_52668_',
  '_52669_',
  '_52671_',
  '_52675_',
  '_52676_',
  '_52677_',
  '_52679_',
  '_52692_',
  '_52693_',
  '_52694_',
  '_52696_',
  '_52704_',
  '_52706_',
  '_52710_',
  '_52711_',
  '_52712_',
  '_52718_',
  '_52719_',
  '_52746_',
  '_52747_',
  '_52766_',
  '_52767_',
  '_52768_',
  '_52769_',
  '_52773_',
  '_52774_',
  '_52776_',
  '_52777_',
  '_52778_',
  '_52779_',
  '_52780_',
  '_52781_',
  '_52782_',
  '_52791_',
  '_52793_',
  '_52794_',
  '_52795_',
  '_52796_',
  '_52797_',
  '_52798_',
  '_52799_',
  '_52800_',
  '_52801_',
  '_52809_',
  '_52810_',
  '_52811_',
  '_52812_',
  '_52814_',
  '_52816_',
  '_52817_',
  '_52818_',
  '_52819_',
  '_52820_',
  '_52821_',
  '_52822_',
  '_52823_',
  '_52827_',
  '_52828_',
  '_52829_',
  '_52831_',
  '_52832_',
  '_52834_',
  '_52835_',
  '_52836_',
  '_52837_',
  '_52838_',
  '_52839_',
  '_52849_',
  '_52850_',
  '_52851_',
  '_52866_',
  '_52867_',
  '_52868_',
  '_52869_',
  '_52870_',
  '_52871_',
  '_52872_',
  '_52873_',
  '_52874_',
  '_52875_',
  '_52876_',
  '_52877_',
  '_52878_',
  '_52879_',
  '_52888_',
  '_52904_',
  '_52905_',
  '_52906_',
  '_52907_',
  '_52908_',
  '_52909_',
  '_52910_',
  '_52911_',
  '_52912_',
  '_52913_',
  '_52914_',
  '_52915_',
  '_52916_',
  '_52917_',
  '_52922_',
  '_52923_',
  '_52924_',
  '_52926_',
  '_52927_',
  '_52929_',
  '_52930_',
  '_52931_',
  '_52932_',
  '_52933_',
  '_52934_',
  '_52935_',
  '_52936_',
  '_52937_',
  '_52942_',
  '_52943_',
  '_52944_',
  '_52945_',
  '_52946_',
  '_52948_',
  '_52949_',
  '_52950_',
  '_52951_',
  '_52952_',
  '_52953_',
  '_52954_',
  '_52955_',
  '_52956_',
  '_52957_',
  '_52958_',
  '_52963_',
  '_52964_',
  '_52980_',
  '_52981_',
  '_52982_',
  '_52983_',
  '_52985_',
  '_52986_',
  '_52987_',
  '_52988_',
  '_52989_',
  '_52990_',
  '_52991_',
  '_52992_',
  '_53001_',
  '_53003_',
  '_53004_',
  '_53005_',
  '_53006_',
  '_53007_',
  '_53008_',
  '_53009_',
  '_53010_',
  '_53011_',
  '_53012_',
  '_53017_',
  '_53018_',
  '_53019_',
  '_53020_',
  '_53021_',
  '_53023_',
  '_53024_',
  '_53025_',
  '_53026_',
  '_53027_',
  '_53028_',
  '_53029_',
  '_53030_',
  '_53031_',
  '_53040_',
  '_53042_',
  '_53043_',
  '_53044_',
  '_53045_',
  '_53046_',
  '_53047_',
  '_53048_',
  '_53057_',
  '_53058_',
  '_53060_',
  '_53061_',
  '_53062_',
  '_53063_',
  '_53064_',
  '_53065_',
  '_53066_',
  '_53075_',
  '_53076_',
  '_53078_',
  '_53079_',
  '_53080_',
  '_53081_',
  '_53082_',
  '_53083_',
  '_53084_',
  '_53093_',
  '_53094_',
  '_53096_',
  '_53097_',
  '_53098_',
  '_53099_',
  '_53100_',
  '_53101_',
  '_53102_',
  '_53103_',
  '_53112_',
  '_53114_',
  '_53115_',
  '_53116_',
  '_53117_',
  '_53118_',
  '_53119_',
  '_53120_',
  '_53121_',
  '_53122_',
  '_53123_',
  '_53132_',
  '_53133_',
  '_53134_',
  '_53135_',
  '_53136_',
  '_53137_',
  '_53138_',
  '_53139_',
  '_53140_',
  '_53141_',
  '_53142_',
  '_53151_',
  '_53153_',
  '_53154_',
  '_53155_',
  '_53156_',
  '_53157_',
  '_53158_',
  '_53159_',
  '_53160_',
  '_53161_',
  '_53170_',
  '_53172_',
  '_53173_',
  '_53174_',
  '_53175_',
  '_53176_',
  '_53177_',
  '_53178_',
  '_53179_',
  '_53180_',
  '_53189_',
  '_53190_',
  '_53192_',
  '_53193_',
  '_53194_',
  '_53195_',
  '_53196_',
  '_53197_',
  '_53198_',
  '_53199_',
  '_53200_',
  '_53204_',
  '_53205_',
  '_53206_',
  '_53208_',
  '_53209_',
  '_53211_',
  '_53212_',
  '_53213_',
  '_53214_',
  '_53219_',
  '_53220_',
  '_53221_',
  '_53222_',
  '_53227_',
  '_53229_',
  '_53230_',
  '_53231_',
  '_53232_',
  '_53233_',
  '_53234_',
  '_53243_',
  '_53244_',
  '_53245_',
  '_53247_',
  '_53248_',
  '_53249_',
  '_53250_',
  '_53251_',
  '_53252_',
  '_53253_',
  '_53254_',
  '_53263_',
  '_53265_',
  '_53266_',
  '_53267_',
  '_53268_',
  '_53269_',
  '_53270_',
  '_53271_',
  '_53272_',
  '_53273_',
  '_53274_',
  '_53283_',
  '_53285_',
  '_53286_',
  '_53287_',
  '_53288_',
  '_53289_',
  '_53290_',
  '_53291_',
  '_53292_',
  '_53293_',
  '_53294_',
  '_53295_',
  '_53296_',
  '_53297_',
  '_53298_',
  '_53300_',
  '_53301_',
  '_53302_',
  '_53303_',
  '_53304_',
  '_53305_',
  '_53306_',
  '_53307_',
  '_53308_',
  '_53312_',
  '_53313_',
  '_53314_',
  '_53316_',
  '_53317_',
  '_53319_',
  '_53320_',
  '_53321_',
  '_53322_',
  '_53323_',
  '_53324_',
  '_53325_',
  '_53326_',
  '_53327_',
  '_53328_',
  '_53337_',
  '_53339_',
  '_53340_',
  '_53341_',
  '_53342_',
  '_53343_',
  '_53344_',
  '_53345_',
  '_53346_',
  '_53347_',
  '_53356_',
  '_53358_',
  '_53359_',
  '_53360_',
  '_53361_',
  '_53362_',
  '_53363_',
  '_53364_',
  '_53365_',
  '_53366_',
  '_53375_',
  '_53377_',
  '_53378_',
  '_53379_',
  '_53393_',
  '_53394_',
  '_53395_',
  '_53396_',
  '_53397_',
  '_53398_',
  '_53399_',
  '_53400_',
  '_53401_',
  '_53402_',
  '_53403_',
  '_53404_',
  '_53405_',
  '_53406_',
  '_53411_',
  '_53412_',
  '_53414_',
  '_53415_',
  '_53416_',
  '_53417_',
  '_53418_',
  '_53419_',
  '_53420_',
  '_53421_',
  '_53422_',
  '_53431_',
  '_53433_',
  '_53434_',
  '_53435_',
  '_53436_',
  '_53437_',
  '_53438_',
  '_53439_',
  '_53440_',
  '_53449_',
  '_53451_',
  '_53452_',
  '_53453_',
  '_53454_',
  '_53455_',
  '_53456_',
  '_53457_',
  '_53458_',
  '_53459_',
  '_53460_',
  '_53461_',
  '_53466_',
  '_53467_',
  '_53469_',
  '_53470_',
  '_53471_',
  '_53472_',
  '_53473_',
  '_53474_',
  '_53475_',
  '_53483_',
  '_53485_',
  '_53487_',
  '_53488_',
  '_53489_',
  '_53490_',
  '_53491_',
  '_53492_',
  '_53493_',
  '_53494_',
  '_53503_',
  '_53505_',
  '_53506_',
  '_53507_',
  '_53508_',
  '_53509_',
  '_53510_',
  '_53511_',
  '_53512_',
  '_53513_',
  '_53522_',
  '_53524_',
  '_53525_',
  '_53526_',
  '_53527_',
  '_53528_',
  '_53529_',
  '_53530_',
  '_53531_',
  '_53532_',
  '_53541_',
  '_53543_',
  '_53544_',
  '_53545_',
  '_53546_',
  '_53547_',
  '_53548_',
  '_53549_',
  '_53550_',
  '_53551_',
  '_53552_',
  '_53556_',
  '_53557_',
  '_53558_',
  '_53560_',
  '_53561_',
  '_53574_',
  '_53575_',
  '_53576_',
  '_53580_',
  '_53581_',
  '_53582_',
  '_53583_',
  '_53584_',
  '_53585_',
  '_53586_',
  '_53587_',
  '_53588_',
  '_53589_',
  '_53590_',
  '_53591_',
  '_53596_',
  '_53597_',
  '_53599_',
  '_53600_',
  '_53601_',
  '_53602_',
  '_53603_',
  '_53604_',
  '_53605_',
  '_53614_',
  '_53615_',
  '_53617_',
  '_53618_',
  '_53619_',
  '_53620_',
  '_53621_',
  '_53622_',
  '_53623_',
  '_53624_',
  '_53629_',
  '_53630_',
  '_53631_',
  '_53632_',
  '_53634_',
  '_53636_',
  '_53637_',
  '_53638_',
  '_53639_',
  '_53640_',
  '_53641_',
  '_53642_',
  '_53643_',
  '_53647_',
  '_53648_',
  '_53649_',
  '_53651_',
  '_53652_',
  '_53654_',
  '_53655_',
  '_53656_',
  '_53657_',
  '_53658_',
  '_53659_',
  '_53660_',
  '_53661_',
  '_53662_',
  '_53671_',
  '_53687_',
  '_53688_',
  '_53689_',
  '_53690_',
  '_53692_',
  '_53693_',
  '_53694_',
  '_53695_',
  '_53696_',
  '_53697_',
  '_53698_',
  '_53699_',
  '_53700_',
  '_53709_',
  '_53712_',
  '_53713_',
  '_53714_',
  '_53715_',
  '_53716_',
  '_53717_',
  '_53718_',
  '_53719_',
  '_53728_',
  '_53730_',
  '_53731_',
  '_53732_',
  '_53733_',
  '_53742_',
  '_53744_',
  '_53745_',
  '_53746_',
  '_53747_',
  '_53748_',
  '_53749_',
  '_53754_',
  '_53756_',
  '_53757_',
  '_53758_',
  '_53759_',
  '_53760_',
  '_53761_',
  '_53762_',
  '_53763_',
  '_53768_',
  '_53770_',
  '_53771_',
  '_53772_',
  '_53773_',
  '_53774_',
  '_53775_',
  '_53776_',
  '_53777_',
  '_53781_',
  '_53782_',
  '_53783_',
  '_53785_',
  '_53786_',
  '_61191_',
  'rebuffer16701',
  'rebuffer18599',
  'rebuffer19830',
  'rebuffer19831',
  'rebuffer19850',
  'rebuffer19858',
  'rebuffer19862',
  'rebuffer19864',
  'rebuffer19866',
  'rebuffer19875',
  'rebuffer19882',
  'rebuffer19884',
  'rebuffer19893',
  'rebuffer19894',
  'rebuffer19896',
  'rebuffer19906',
  'rebuffer19913',
  'rebuffer19971',
  'rebuffer19974',
  'rebuffer19980',
  'rebuffer19981',
  'rebuffer19983',
  'rebuffer19987',
  'rebuffer19988',
  'rebuffer19992',
  'rebuffer19996',
  'rebuffer20001',
  'rebuffer20545',
  'rebuffer24342',
  'rebuffer24351',
  'rebuffer24352',
  'rebuffer24353',
  'rebuffer24355',
  'rebuffer24590',
  'rebuffer27564',
  'rebuffer27580',
  'rebuffer27600',
  'rebuffer29278',
  'rebuffer29280',
  'rebuffer29282',
  'rebuffer29285',
  'rebuffer29288',
  'rebuffer29291',
  'rebuffer29296',
  'rebuffer29348',
  'rebuffer29354',
  'remap29705',
  'remap29706',
  'rebuffer29963',
  'remap30105',
  'remap30106',
  'remap30107',
  'remap30108',
  'rebuffer30134',
  'rebuffer30240',
  'rebuffer30589',
  'load_slew46003',
  'hold52406',
  'u_desc_table.lane_clash_q\[0\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[10\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[11\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[12\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[13\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[14\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[15\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[1\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[2\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[3\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[4\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[5\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[6\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[7\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[8\]$_SDFF_PP0_',
  'u_desc_table.lane_clash_q\[9\]$_SDFF_PP0_',
  'u_desc_table.lane_pass_count\[0\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[10\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[11\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[12\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[13\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[14\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[15\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[16\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[17\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[18\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[19\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[1\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[20\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[21\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[22\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[23\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[2\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[3\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[4\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[5\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[6\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[7\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[8\]$_SDFFE_PP0P_',
  'u_desc_table.lane_pass_count\[9\]$_SDFFE_PP0P_',
  'u_desc_table.lane_passed_q\[0\]$_SDFF_PP0_',
  'u_desc_table.lane_passed_q\[1\]$_SDFF_PP0_',
  'u_desc_table.lane_passed_q\[2\]$_SDFF_PP0_',
  'u_desc_table.lane_passed_q\[3\]$_SDFF_PP0_',
  'u_desc_table.lane_passed_q\[4\]$_SDFF_PP0_',
  'u_desc_table.lane_passed_q\[5\]$_SDFF_PP0_',
  'u_desc_table.lane_passed_q\[6\]$_SDFF_PP0_',
  'u_desc_table.lane_passed_q\[7\]$_SDFF_PP0_',
  'u_desc_table.lane_retried\[0\]$_SDFFE_PP0P_',
  'u_desc_table.lane_retried\[1\]$_SDFFE_PP0P_',
  'u_desc_table.lane_retried\[2\]$_SDFFE_PP0P_',
  'u_desc_table.lane_retried\[3\]$_SDFFE_PP0P_',
  'u_desc_table.lane_retried\[4\]$_SDFFE_PP0P_',
  'u_desc_table.lane_retried\[5\]$_SDFFE_PP0P_',
  'u_desc_table.lane_retried\[6\]$_SDFFE_PP0P_',
  'u_desc_table.lane_retried\[7\]$_SDFFE_PP0P_',
  'u_desc_table.report_wait\[0\]$_SDFFE_PP0P_',
  'u_desc_table.report_wait\[1\]$_SDFFE_PP0P_',
  'u_desc_table.report_wait\[2\]$_SDFFE_PP0P_',
  'eco_clone1_clkbuf_leaf_158_clk_core',
  'eco_clone2_clkbuf_leaf_158_clk_core',
  'eco_clone3_clkbuf_leaf_158_clk_core',
  'eco_clone1_clkbuf_leaf_160_clk_core',
  'eco_clone1_clkbuf_leaf_159_clk_core',
  'eco_clone1_clkbuf_leaf_157_clk_core',
  'eco_clone1_clkbuf_leaf_131_clk_core',
]
