# Written by make eco (flow/eco.mk): cells of the frozen top swept as dead logic, and new registers
frozen.except = [
  '_43110_',
  '_43229_',
  '_43233_',
  '_43690_',
  '_51613_',
  '_51617_',
  '_51640_',
  '_51641_',
  '_51642_',
  '_51645_',
  '_51647_',
  '_51649_',
  '_51650_',
  '_51658_',
  '_51659_',
  '_51661_',
  '_51663_',
  '_51666_',
  '_51667_',
  '_51714_',
  '_51715_',
  '_51716_',
  '_51717_',
  '_51719_',
  '_51720_',
  '_51721_',
  '_51722_',
  '_51723_',
  '_51724_',
  '_51725_',
  '_51728_',
  '_51731_',
  '_51733_',
  '_51734_',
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
  '_51947_',
  '_51948_',
  '_51949_',
  '_51955_',
  '_51956_',
  '_51961_',
  '_52428_',
  '_52477_',
  '_52507_',
  '_52531_',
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
  '_52545_',
  '_52546_',
  '_52547_',
  '_52548_',
  '_52549_',
  '_52550_',
  '_52551_',
  '_52552_',
  '_52553_',
  '_52554_',
  '_52555_',
  '_52556_',
  '_52557_',
  '_52558_',
  '_52559_',
  '_52560_',
  '_52561_',
  '_52562_',
  '_52563_',
  '_52564_',
  '_52565_',
  '_52566_',
  '_52567_',
  '_52568_',
  '_52569_',
  '_52570_',
  '_52571_',
  '_52572_',
  '_52573_',
  '_52574_',
  '_52575_',
  '_52576_',
  '_52582_',
  '_52583_',
  '_52587_',
  '_52588_',
  '_52589_',
  '_52590_',
  '_52591_',
  '_52594_',
  '_52595_',
  '_52596_',
  '_52597_',
  '_52598_',
  '_52599_',
  '_52600_',
  '_52601_',
  '_52602_',
  '_52603_',
  '_52604_',
  '_52605_',
  '_52606_',
  '_52607_',
  '_52608_',
  '_52610_',
  '_52611_',
  '_52612_',
  '_52613_',
  '_52614_',
  '_52615_',
  '_52616_',
  '_52617_',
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
  '_52629_',
  '_52630_',
  '_52631_',
  '_52632_',
  '_52633_',
  '_52634_',
  '_52635_',
  '_52636_',
  '_52637_',
  '_52638_',
  '_52639_',
  '_52644_',
  '_52645_',
  '_52646_',
  '_52647_',
  '_52648_',
  '_52649_',
  '_52650_',
  '_52651_',
  '_52652_',
  '_52653_',
  '_52654_',
  '_52655_',
  '_52656_',
  '_52657_',
  '_52658_',
  '_52659_',
  '_52660_',
  '_52661_',
  '_52662_',
  '_52663_',
  '_52664_',
  '_52665_',
  '_52666_',
  '_52667_',
  '_52668_',
  '_52669_',
  '_52670_',
  '_52671_',
  '_52672_',
  '_52673_',
  '_52674_',
  '_52675_',
  '_52676_',
  '_52677_',
  '_52678_',
  '_52679_',
  '_52680_',
  '_52681_',
  '_52682_',
  '_52683_',
  '_52684_',
  '_52685_',
  '_52686_',
  '_52687_',
  '_52688_',
  '_52689_',
  '_52690_',
  '_52691_',
  '_52692_',
  '_52693_',
  '_52694_',
  '_52695_',
  '_52696_',
  '_52697_',
  '_52698_',
  '_52699_',
  '_52700_',
  '_52701_',
  '_52702_',
  '_52703_',
  '_52704_',
  '_52706_',
  '_52707_',
  '_52708_',
  '_52709_',
  '_52710_',
  '_52711_',
  '_52712_',
  '_52713_',
  '_52714_',
  '_52715_',
  '_52716_',
  '_52717_',
  '_52718_',
  '_52719_',
  '_52736_',
  '_52738_',
  '_52739_',
  '_52740_',
  '_52741_',
  '_52742_',
  '_52743_',
  '_52744_',
  '_52745_',
  '_52746_',
  '_52747_',
  '_52750_',
  '_52751_',
  '_52752_',
  '_52753_',
  '_52754_',
  '_52755_',
  '_52756_',
  '_52757_',
  '_52758_',
  '_52759_',
  '_52760_',
  '_52761_',
  '_52762_',
  '_52763_',
  '_52764_',
  '_52765_',
  '_52766_',
  '_52767_',
  '_52768_',
  '_52769_',
  '_52771_',
  '_52772_',
  '_52773_',
  '_52774_',
  '_52775_',
  '_52776_',
  '_52777_',
  '_52778_',
  '_52779_',
  '_52780_',
  '_52781_',
  '_52782_',
  '_52783_',
  '_52784_',
  '_52785_',
  '_52786_',
  '_52787_',
  '_52788_',
  '_52789_',
  '_52790_',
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
  '_52802_',
  '_52803_',
  '_52804_',
  '_52805_',
  '_52806_',
  '_52807_',
  '_52808_',
  '_52809_',
  '_52810_',
  '_52811_',
  '_52812_',
  '_52813_',
  '_52814_',
  '_52816_',
  '_52817_',
  '_52818_',
  '_52819_',
  '_52820_',
  '_52821_',
  '_52822_',
  '_52823_',
  '_52824_',
  '_52825_',
  '_52826_',
  '_52827_',
  '_52828_',
  '_52829_',
  '_52830_',
  '_52831_',
  '_52832_',
  '_52834_',
  '_52835_',
  '_52836_',
  '_52837_',
  '_52838_',
  '_52839_',
  '_52840_',
  '_52841_',
  '_52842_',
  '_52843_',
  '_52844_',
  '_52845_',
  '_52846_',
  '_52847_',
  '_52849_',
  '_52850_',
  '_52851_',
  '_52853_',
  '_52854_',
  '_52855_',
  '_52856_',
  '_52857_',
  '_52858_',
  '_52859_',
  '_52860_',
  '_52861_',
  '_52862_',
  '_52863_',
  '_52864_',
  '_52865_',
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
  '_52880_',
  '_52881_',
  '_52882_',
  '_52883_',
  '_52884_',
  '_52885_',
  '_52886_',
  '_52887_',
  '_52888_',
  '_52890_',
  '_52891_',
  '_52892_',
  '_52893_',
  '_52894_',
  '_52895_',
  '_52896_',
  '_52897_',
  '_52898_',
  '_52899_',
  '_52900_',
  '_52901_',
  '_52902_',
  '_52903_',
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
  '_52919_',
  '_52920_',
  '_52921_',
  '_52922_',
  '_52923_',
  '_52924_',
  '_52925_',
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
  '_52938_',
  '_52939_',
  '_52940_',
  '_52941_',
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
  '_52959_',
  '_52960_',
  '_52961_',
  '_52962_',
  '_52963_',
  '_52964_',
  '_52966_',
  '_52967_',
  '_52968_',
  '_52969_',
  '_52970_',
  '_52971_',
  '_52972_',
  '_52973_',
  '_52974_',
  '_52975_',
  '_52976_',
  '_52977_',
  '_52978_',
  '_52979_',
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
  '_52993_',
  '_52994_',
  '_52995_',
  '_52996_',
  '_52997_',
  '_52998_',
  '_52999_',
  '_53000_',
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
  '_53013_',
  '_53014_',
  '_53015_',
  '_53016_',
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
  '_53032_',
  '_53033_',
  '_53034_',
  '_53035_',
  '_53036_',
  '_53037_',
  '_53038_',
  '_53039_',
  '_53040_',
  '_53042_',
  '_53043_',
  '_53044_',
  '_53045_',
  '_53046_',
  '_53047_',
  '_53048_',
  '_53049_',
  '_53050_',
  '_53051_',
  '_53052_',
  '_53053_',
  '_53054_',
  '_53055_',
  '_53056_',
  '_53057_',
  '_53058_',
  '_53060_',
  '_53061_',
  '_53062_',
  '_53063_',
  '_53064_',
  '_53065_',
  '_53066_',
  '_53067_',
  '_53068_',
  '_53069_',
  '_53070_',
  '_53071_',
  '_53072_',
  '_53073_',
  '_53074_',
  '_53075_',
  '_53076_',
  '_53078_',
  '_53079_',
  '_53080_',
  '_53081_',
  '_53082_',
  '_53083_',
  '_53084_',
  '_53085_',
  '_53086_',
  '_53087_',
  '_53088_',
  '_53089_',
  '_53090_',
  '_53091_',
  '_53092_',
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
  '_53104_',
  '_53105_',
  '_53106_',
  '_53107_',
  '_53108_',
  '_53109_',
  '_53110_',
  '_53111_',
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
  '_53124_',
  '_53125_',
  '_53126_',
  '_53127_',
  '_53128_',
  '_53129_',
  '_53130_',
  '_53131_',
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
  '_53143_',
  '_53144_',
  '_53145_',
  '_53146_',
  '_53147_',
  '_53148_',
  '_53149_',
  '_53150_',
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
  '_53162_',
  '_53163_',
  '_53164_',
  '_53165_',
  '_53166_',
  '_53167_',
  '_53168_',
  '_53169_',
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
  '_53181_',
  '_53182_',
  '_53183_',
  '_53184_',
  '_53185_',
  '_53186_',
  '_53187_',
  '_53188_',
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
  '_53201_',
  '_53202_',
  '_53203_',
  '_53204_',
  '_53205_',
  '_53206_',
  '_53207_',
  '_53208_',
  '_53209_',
  '_53211_',
  '_53212_',
  '_53213_',
  '_53214_',
  '_53215_',
  '_53216_',
  '_53217_',
  '_53218_',
  '_53219_',
  '_53220_',
  '_53221_',
  '_53222_',
  '_53223_',
  '_53224_',
  '_53225_',
  '_53226_',
  '_53227_',
  '_53229_',
  '_53230_',
  '_53231_',
  '_53232_',
  '_53233_',
  '_53234_',
  '_53235_',
  '_53236_',
  '_53237_',
  '_53238_',
  '_53239_',
  '_53240_',
  '_53241_',
  '_53242_',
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
  '_53255_',
  '_53256_',
  '_53257_',
  '_53258_',
  '_53259_',
  '_53260_',
  '_53261_',
  '_53262_',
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
  '_53275_',
  '_53276_',
  '_53277_',
  '_53278_',
  '_53279_',
  '_53280_',
  '_53281_',
  '_53282_',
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
  '_53309_',
  '_53310_',
  '_53311_',
  '_53312_',
  '_53313_',
  '_53314_',
  '_53315_',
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
  '_53329_',
  '_53330_',
  '_53331_',
  '_53332_',
  '_53333_',
  '_53334_',
  '_53335_',
  '_53336_',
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
  '_53348_',
  '_53349_',
  '_53350_',
  '_53351_',
  '_53352_',
  '_53353_',
  '_53354_',
  '_53355_',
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
  '_53367_',
  '_53368_',
  '_53369_',
  '_53370_',
  '_53371_',
  '_53372_',
  '_53373_',
  '_53374_',
  '_53375_',
  '_53377_',
  '_53378_',
  '_53379_',
  '_53380_',
  '_53381_',
  '_53382_',
  '_53383_',
  '_53384_',
  '_53385_',
  '_53386_',
  '_53387_',
  '_53388_',
  '_53389_',
  '_53390_',
  '_53391_',
  '_53392_',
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
  '_53407_',
  '_53408_',
  '_53409_',
  '_53410_',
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
  '_53423_',
  '_53424_',
  '_53425_',
  '_53426_',
  '_53427_',
  '_53428_',
  '_53429_',
  '_53430_',
  '_53431_',
  '_53433_',
  '_53434_',
  '_53435_',
  '_53436_',
  '_53437_',
  '_53438_',
  '_53439_',
  '_53440_',
  '_53441_',
  '_53442_',
  '_53443_',
  '_53444_',
  '_53445_',
  '_53446_',
  '_53447_',
  '_53448_',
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
  '_53462_',
  '_53463_',
  '_53464_',
  '_53465_',
  '_53466_',
  '_53467_',
  '_53469_',
  '_53470_',
  '_53471_',
  '_53472_',
  '_53473_',
  '_53474_',
  '_53475_',
  '_53476_',
  '_53477_',
  '_53478_',
  '_53479_',
  '_53480_',
  '_53481_',
  '_53482_',
  '_53483_',
  '_53484_',
  '_53485_',
  '_53487_',
  '_53488_',
  '_53489_',
  '_53490_',
  '_53491_',
  '_53492_',
  '_53493_',
  '_53494_',
  '_53495_',
  '_53496_',
  '_53497_',
  '_53498_',
  '_53499_',
  '_53500_',
  '_53501_',
  '_53502_',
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
  '_53514_',
  '_53515_',
  '_53516_',
  '_53517_',
  '_53518_',
  '_53519_',
  '_53520_',
  '_53521_',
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
  '_53533_',
  '_53534_',
  '_53535_',
  '_53536_',
  '_53537_',
  '_53538_',
  '_53539_',
  '_53540_',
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
  '_53553_',
  '_53554_',
  '_53555_',
  '_53556_',
  '_53557_',
  '_53558_',
  '_53559_',
  '_53560_',
  '_53561_',
  '_53563_',
  '_53564_',
  '_53565_',
  '_53566_',
  '_53567_',
  '_53568_',
  '_53569_',
  '_53570_',
  '_53571_',
  '_53572_',
  '_53573_',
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
  '_53592_',
  '_53593_',
  '_53594_',
  '_53595_',
  '_53596_',
  '_53597_',
  '_53599_',
  '_53600_',
  '_53601_',
  '_53602_',
  '_53603_',
  '_53604_',
  '_53605_',
  '_53606_',
  '_53607_',
  '_53608_',
  '_53609_',
  '_53610_',
  '_53611_',
  '_53612_',
  '_53613_',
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
  '_53625_',
  '_53626_',
  '_53627_',
  '_53628_',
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
  '_53644_',
  '_53645_',
  '_53646_',
  '_53647_',
  '_53648_',
  '_53649_',
  '_53650_',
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
  '_53663_',
  '_53664_',
  '_53665_',
  '_53666_',
  '_53667_',
  '_53668_',
  '_53669_',
  '_53670_',
  '_53671_',
  '_53673_',
  '_53674_',
  '_53675_',
  '_53676_',
  '_53677_',
  '_53678_',
  '_53679_',
  '_53680_',
  '_53681_',
  '_53682_',
  '_53683_',
  '_53684_',
  '_53685_',
  '_53686_',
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
  '_53701_',
  '_53702_',
  '_53703_',
  '_53704_',
  '_53705_',
  '_53706_',
  '_53707_',
  '_53708_',
  '_53709_',
  '_53712_',
  '_53713_',
  '_53714_',
  '_53715_',
  '_53716_',
  '_53717_',
  '_53718_',
  '_53719_',
  '_53720_',
  '_53721_',
  '_53722_',
  '_53723_',
  '_53724_',
  '_53725_',
  '_53726_',
  '_53727_',
  '_53728_',
  '_53730_',
  '_53731_',
  '_53732_',
  '_53733_',
  '_53734_',
  '_53735_',
  '_53736_',
  '_53737_',
  '_53738_',
  '_53739_',
  '_53740_',
  '_53741_',
  '_53742_',
  '_53744_',
  '_53745_',
  '_53746_',
  '_53747_',
  '_53748_',
  '_53749_',
  '_53750_',
  '_53751_',
  '_53752_',
  '_53753_',
  '_53754_',
  '_53756_',
  '_53757_',
  '_53758_',
  '_53759_',
  '_53760_',
  '_53761_',
  '_53762_',
  '_53763_',
  '_53764_',
  '_53765_',
  '_53766_',
  '_53767_',
  '_53768_',
  '_53770_',
  '_53771_',
  '_53772_',
  '_53773_',
  '_53774_',
  '_53775_',
  '_53776_',
  '_53777_',
  '_53778_',
  '_53779_',
  '_53780_',
  '_53781_',
  '_53782_',
  '_53783_',
  '_53784_',
  '_53785_',
  '_53786_',
  '_55794_',
  '_55795_',
  '_55796_',
  '_55881_',
  '_56547_',
  '_57443_',
  '_61239_',
  'rebuffer6306',
  'rebuffer7674',
  'rebuffer7725',
  'rebuffer7726',
  'rebuffer12481',
  'rebuffer12482',
  'rebuffer12499',
  'rebuffer12500',
  'rebuffer16701',
  'rebuffer18599',
  'rebuffer19516',
  'rebuffer19518',
  'rebuffer19519',
  'rebuffer19520',
  'rebuffer19521',
  'rebuffer19523',
  'rebuffer19524',
  'rebuffer19525',
  'rebuffer19526',
  'rebuffer19527',
  'rebuffer19528',
  'rebuffer19529',
  'rebuffer19532',
  'rebuffer19533',
  'rebuffer19537',
  'rebuffer19830',
  'rebuffer19831',
  'rebuffer19832',
  'rebuffer19833',
  'rebuffer19834',
  'rebuffer19835',
  'rebuffer19837',
  'rebuffer19838',
  'rebuffer19839',
  'rebuffer19843',
  'rebuffer19845',
  'rebuffer19846',
  'rebuffer19847',
  'rebuffer19848',
  'rebuffer19850',
  'rebuffer19851',
  'rebuffer19853',
  'rebuffer19854',
  'rebuffer19856',
  'rebuffer19857',
  'rebuffer19858',
  'rebuffer19860',
  'rebuffer19862',
  'rebuffer19864',
  'rebuffer19866',
  'rebuffer19867',
  'rebuffer19868',
  'rebuffer19869',
  'rebuffer19870',
  'rebuffer19873',
  'rebuffer19874',
  'rebuffer19875',
  'rebuffer19876',
  'rebuffer19877',
  'rebuffer19878',
  'rebuffer19880',
  'rebuffer19882',
  'rebuffer19884',
  'rebuffer19885',
  'rebuffer19886',
  'rebuffer19888',
  'rebuffer19890',
  'rebuffer19891',
  'rebuffer19892',
  'rebuffer19893',
  'rebuffer19894',
  'rebuffer19896',
  'rebuffer19897',
  'rebuffer19900',
  'rebuffer19901',
  'rebuffer19902',
  'rebuffer19903',
  'rebuffer19906',
  'rebuffer19908',
  'rebuffer19909',
  'rebuffer19911',
  'rebuffer19912',
  'rebuffer19913',
  'rebuffer19971',
  'rebuffer19974',
  'rebuffer19975',
  'rebuffer19976',
  'rebuffer19978',
  'rebuffer19980',
  'rebuffer19981',
  'rebuffer19983',
  'rebuffer19985',
  'rebuffer19986',
  'rebuffer19987',
  'rebuffer19988',
  'rebuffer19989',
  'rebuffer19991',
  'rebuffer19992',
  'rebuffer19994',
  'rebuffer19996',
  'rebuffer19997',
  'rebuffer19998',
  'rebuffer19999',
  'rebuffer20000',
  'rebuffer20001',
  'rebuffer20120',
  'rebuffer20121',
  'rebuffer20122',
  'rebuffer20140',
  'rebuffer20141',
  'rebuffer20142',
  'rebuffer20144',
  'rebuffer20190',
  'rebuffer20191',
  'rebuffer20192',
  'rebuffer20193',
  'rebuffer20529',
  'rebuffer20544',
  'rebuffer20545',
  'rebuffer20777',
  'rebuffer23636',
  'rebuffer23665',
  'rebuffer24285',
  'rebuffer24321',
  'rebuffer24323',
  'rebuffer24324',
  'rebuffer24331',
  'rebuffer24332',
  'rebuffer24334',
  'rebuffer24335',
  'rebuffer24337',
  'rebuffer24339',
  'rebuffer24340',
  'rebuffer24341',
  'rebuffer24342',
  'rebuffer24344',
  'rebuffer24346',
  'rebuffer24347',
  'rebuffer24348',
  'rebuffer24349',
  'rebuffer24350',
  'rebuffer24351',
  'rebuffer24352',
  'rebuffer24353',
  'rebuffer24355',
  'rebuffer24361',
  'rebuffer24362',
  'rebuffer24363',
  'rebuffer24364',
  'rebuffer24365',
  'rebuffer24372',
  'rebuffer24373',
  'rebuffer24590',
  'rebuffer24593',
  'rebuffer24595',
  'rebuffer24598',
  'rebuffer24602',
  'load_slew26762',
  'load_slew26768',
  'load_slew26773',
  'load_slew26774',
  'rebuffer27544',
  'rebuffer27545',
  'rebuffer27549',
  'rebuffer27565',
  'rebuffer27567',
  'rebuffer27569',
  'rebuffer27570',
  'rebuffer27574',
  'rebuffer27575',
  'rebuffer27589',
  'rebuffer27590',
  'rebuffer27592',
  'rebuffer27595',
  'rebuffer27596',
  'rebuffer27597',
  'rebuffer27606',
  'rebuffer27609',
  'rebuffer29265',
  'rebuffer29266',
  'rebuffer29267',
  'rebuffer29268',
  'rebuffer29272',
  'rebuffer29274',
  'rebuffer29275',
  'rebuffer29276',
  'rebuffer29277',
  'rebuffer29278',
  'rebuffer29279',
  'rebuffer29280',
  'rebuffer29281',
  'rebuffer29282',
  'rebuffer29283',
  'rebuffer29284',
  'rebuffer29285',
  'rebuffer29287',
  'rebuffer29288',
  'rebuffer29291',
  'rebuffer29295',
  'rebuffer29296',
  'rebuffer29297',
  'rebuffer29298',
  'rebuffer29310',
  'rebuffer29338',
  'rebuffer29348',
  'rebuffer29349',
  'rebuffer29351',
  'rebuffer29352',
  'rebuffer29354',
  'remap29482',
  'remap29483',
  'remap29511',
  'remap29512',
  'remap29705',
  'remap29706',
  'rebuffer29872',
  'rebuffer29960',
  'rebuffer29963',
  'rebuffer29972',
  'rebuffer29976',
  'remap29997',
  'remap30105',
  'remap30106',
  'remap30107',
  'remap30108',
  'rebuffer30134',
  'rebuffer30138',
  'rebuffer30247',
  'rebuffer30387',
  'rebuffer30391',
  'rebuffer30589',
  'load_slew45839',
  'load_slew45847',
  'load_slew45857',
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
  'eco_clone1_clkbuf_leaf_156_clk_core',
  'eco_clone1_clkbuf_leaf_159_clk_core',
  'eco_clone1_clkbuf_leaf_132_clk_core',
  'eco_clone1_clkbuf_leaf_157_clk_core',
  'eco_clone1_clkbuf_leaf_131_clk_core',
]
