364904fffc30e48f47afde2f8cc518fdccabc011c1f25d754cb58e0c6064cbd3  build/carnelian_noc/final/carnelian_noc.def
ee9f8cc3aab7872b63a3ebf84fb6719961e13898fff2e95963e5f2c939e68272  build/carnelian_noc/final/carnelian_noc.v
