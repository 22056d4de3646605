188be2c62aedd76433ea6a771cdbd74b2adc578099d09bfa64cf37c090428394  final.def
