ab1fabda4db6c21d18477a32b538a439f0e12703de59f4a9575c8f5f8192b6f5  udine_lut.def
